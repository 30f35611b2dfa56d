# Before the final report: M8 and M9 resistance

# The platform gives M8 and M9 no resistance, which stops drop analysis
# (PSM-0021). These are the extraction rules' values in kohm per um.
set_layer_rc -layer M8 -resistance 8.44656e-3
set_layer_rc -layer M9 -resistance 8.89465e-3
