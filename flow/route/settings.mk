# Routing

# The M7 strips are obstructions in the floorplan, so global and detailed
# routing leave them to the top level without settings of their own here.
# The hook after global routing writes the routes for the congestion picture.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route/before_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route/after_global_route.tcl
