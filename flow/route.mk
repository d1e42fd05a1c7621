# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL  = $(PROJECT_DIR)/flow/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_report.tcl

# ANTENNAS
# The kit's LEF has no antenna rules, so both repairs find nothing. They are kept so that the
# check runs and a later LEF with rules is repaired.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 1
export MAX_REPAIR_ANTENNAS_ITER_DRT = 1

# DETAILED ROUTE
export PRE_DETAIL_ROUTE_TCL  = $(PROJECT_DIR)/flow/constraints.tcl
