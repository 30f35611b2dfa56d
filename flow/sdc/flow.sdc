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
