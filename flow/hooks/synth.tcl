# After synthesis: scan flops and the revision ties

source $::env(PROJECT_DIR)/flow/scan/scan_swap.tcl

# Revision ties
# The floorplan step's tie repair replaces every tie cell that is not
# dont_touch with one tie per load, placed at the load, and would take the
# unloaded half of each pair away. The pairs are placed after global
# placement (flow/place/spares.tcl).
set revision_ties {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *u_revision.* [$inst getName]] && [regexp {^TIE(HI|LO)x1_} [[$inst getMaster] getName]]} {
    lappend revision_ties $inst
  }
}
if {[llength $revision_ties] != 16} {
  utl::error FLW 903 "Found [llength $revision_ties] revision tie cells, not 16."
}
foreach inst $revision_ties {
  $inst setDoNotTouch 1
}
utl::info FLW 904 "Revision ties: [llength $revision_ties] cells set dont_touch."
