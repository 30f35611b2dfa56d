# Before the final report: cut resistances, and M8 and M9 resistance

# ORFS sources flow/rc.tcl whenever it loads a stage, and the database keeps
# the cut resistances that it scales for the parasitic estimate. The final
# report's extraction reads them, so the platform's values are set again.
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops drop analysis
# (PSM-0021). These are the extraction rules' values in kohm per um.
set_layer_rc -layer M8 -resistance 8.44656e-3
set_layer_rc -layer M9 -resistance 8.89465e-3
