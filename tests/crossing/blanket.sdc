# Functional mode with a blanket cut between the clocks, which the crossing check must refuse
source $::env(PROJECT_DIR)/flow/sdc/func.sdc
set_false_path -from [get_clocks cfg_clk] -to [get_clocks clk]
