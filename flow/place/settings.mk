# Placement

# Room to gather the lane logic at the slice columns (the cells need 0.42), and the floorplan check holds the placed cells to it
export PLACE_DENSITY = 0.62
# The lane multiplies need it, and the slice script's second run follows it
export GPL_TIMING_DRIVEN = 1
# The placer's congestion estimate never reached its target here, while global routing shows no overflow
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/hooks/io_placement.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/hooks/global_place.tcl
# Every stage's parasitic estimate reads this in place of the platform's
# setRC.tcl. Global placement is the first stage that estimates, so the file
# is hashed there.
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/rc.tcl

# Buffering and sizing after global placement
include $(PROJECT_DIR)/flow/place/resize.mk
