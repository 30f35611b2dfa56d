# Agraffe-G2D flow constraints: the functional mode with scan_en left free

source $::env(PROJECT_DIR)/flow/sdc/func.sdc

# Scan enable
# The flow leaves scan_en free, so that the SI pins keep their hold checks and the chains get hold repair.
unset_case_analysis [get_ports scan_en]
# scan_en is held constant in both sign-off modes, so its own fan-out is not timed here.
set_false_path -from [get_ports scan_en]

# Scan mode
# scan_mode is left free too, so that repair buffers its net to the clock gates and the reset and synchronizer bypasses.
# It is held constant in both sign-off modes, so its fan-out is not timed here either.
unset_case_analysis [get_ports scan_mode]
set_false_path -from [get_ports scan_mode]

# Synchronizer bypass
# With scan_mode free the g2d_sync bypass is live, so the handshake toggles reach the logic behind their synchronizers. Those paths keep the crossing's bound of one clk period and no hold check, so repair leaves them alone.
set_max_delay 889 -ignore_clock_latency -from $cfg_toggles -to [get_clocks clk]
set_false_path -hold -from $cfg_toggles -to [get_clocks clk]
set_max_delay 889 -ignore_clock_latency -from $clk_toggles -to [get_clocks cfg_clk]
set_false_path -hold -from $clk_toggles -to [get_clocks cfg_clk]

# Reset bypass
# The g2d_reset_sync bypass is live too, so rst_n and cfg_rst_n reach every reset flop. They keep the same bound there.
set_max_delay 889 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
