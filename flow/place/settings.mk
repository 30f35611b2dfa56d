# Placement

export PLACE_DENSITY = 0.62
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/hooks/io_placement.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/hooks/global_place.tcl
