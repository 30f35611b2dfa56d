# Before the final report: cut resistances, M8 and M9 resistance, and the
# SPEF read for each corner with the flow's SDC sourced on the routed tree

# ORFS sources flow/rc.tcl whenever it loads a stage, and the database keeps
# the cut resistances that it scales for the parasitic estimate. The final
# report's extraction reads them, so the platform's values are set again.
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops drop analysis
# (PSM-0021). These are the extraction rules' values in kohm per um.
set_layer_rc -layer M8 -resistance 8.44656e-3
set_layer_rc -layer M9 -resistance 8.89465e-3

# The stock report reads its SPEF once, with no corner, and the fast corner
# then times hold with other parasitics than sign-off's: +10.41 ps against
# +11.48 ps on run rcfix's final database, which the same SPEF read with
# -corner for each corner gives. A call without -corner is therefore made
# once for each corner of CORNERS.
# The SDC that ORFS carries to the report holds port budgets whose reference
# registers were chosen on the clock tree before routing. Sourced again with
# the parasitics read, as in the ECO, the flow's SDC takes them from the
# routed tree: hold at scan_in[1] read +7.08 ps with the carried SDC and
# +11.48 ps, sign-off's figure, with it sourced again on the same database.
if {[llength [info commands ::orfs_read_spef]] == 0} {
  rename ::read_spef ::orfs_read_spef
  proc ::read_spef {args} {
    if {"-corner" in $args} {
      return [::orfs_read_spef {*}$args]
    }
    foreach corner $::env(CORNERS) {
      ::orfs_read_spef -corner $corner {*}$args
    }
    set ::clock_tree_built 1
    uplevel #0 [list source $::env(FLOW_SDC)]
  }
}
