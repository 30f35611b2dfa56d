# Clock tree and repair

# Timing repair after the tree runs in our own hook, once the port budgets
# have been measured against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts/before_tree.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts/after_tree.tcl

# Sign-off reads hold at the fast corner a few ps worse than the flow, and
# the top level takes a few more, so hold is repaired to 15 ps.
export HOLD_SLACK_MARGIN = 15
