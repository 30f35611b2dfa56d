# Before the tree, with the builder sized against one layer's wire

# The builder sizes its buffers and wires with the clock estimate's RC, so
# the layer's values take the place of the measured ones of flow/rc.tcl
# while the tree is built. The hook after the tree sets those again.
set_wire_rc -clock -layer $::env(CLOCK_BUILDER_RC)
utl::info FLW 947 [format "Clock wire for the tree builder: %s, %.1f Ohm/um, %.3f fF/um." $::env(CLOCK_BUILDER_RC) \
  [expr {[est::wire_clk_resistance [lindex [sta::scenes] 0]] * 1e-6}] \
  [expr {[est::wire_clk_capacitance [lindex [sta::scenes] 0]] * 1e9}]]

source $::env(PROJECT_DIR)/flow/cts/before_tree.tcl
