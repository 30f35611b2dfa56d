# After the tree, with the measured clock wire again

# cts.tcl has estimated parasitics and written its metrics before this hook,
# still with the builder's wire. It repairs nothing there, since
# SKIP_CTS_REPAIR_TIMING is set, so the first timing that counts is the
# subtree balance of after_tree.tcl.
source $::env(LAYER_PARASITICS_FILE)
utl::info FLW 948 [format "Clock wire for timing: %.1f Ohm/um, %.3f fF/um, from %s." \
  [expr {[est::wire_clk_resistance [lindex [sta::scenes] 0]] * 1e-6}] \
  [expr {[est::wire_clk_capacitance [lindex [sta::scenes] 0]] * 1e9}] [file tail $::env(LAYER_PARASITICS_FILE)]]

source $::env(PROJECT_DIR)/flow/cts/after_tree.tcl
