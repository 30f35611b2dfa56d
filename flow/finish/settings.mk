# Finishing

# The platform gives M8 and M9 no resistance, so the final report's grid
# analysis would stop. The hook sets them from the extraction rules.
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/finish/final_report.tcl
