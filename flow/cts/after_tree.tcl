# After the tree: port budgets against the built tree, then timing repair

# The SDC measures the port budgets from the mean clock arrival, which only
# exists once the tree is built, so it is read again here and the repair
# that the CTS step skipped runs afterwards.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
