# Hand-off netlist of the block, without physical-only cells

source [file join [file dirname [info script]] load.tcl]

set output [view_setting VIEW_FILE]
read_view_database
set block [ord::get_db_block]

# Taps (CORE WELLTAP) and fill and decaps (CORE SPACER) carry no logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(CORE_SPACER|CORE_WELLTAP|CORE_ANTENNACELL|ENDCAP.*)$} [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}
set left_out 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $physical} {
    incr left_out
  }
}
puts "views: [expr {[llength [$block getInsts]] - $left_out}] instances written, $left_out physical-only left out"

write_verilog -remove_cells $physical $output
