# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL  = $(PROJECT_DIR)/flow/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_repair.tcl
export SKIP_INCREMENTAL_REPAIR = 1

# REPAIR ON THE GLOBAL ROUTES
export MEMORY_CLOCK_LEAD_MIN    = 32
export MEMORY_CLOCK_RAIL_OFFSET = 16
export MEMORY_CLOCK_LEAD_MAX    = 47
export MEMORY_CLOCK_STRONG_BUFFERS = BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export MEMORY_CLOCK_TRIM_BUFFERS = BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L
export RECOVER_SETUP_MARGIN     = 20
# Set in the design's settings: 1 repairs design rules and setup again after the scan restitch.
export ROUTE_REPAIR_AFTER_SCAN

# HOLD ON THE DETAILED ROUTES
# Set in the design's settings: the hold margin to which the extracted detailed routes are
# repaired as an ECO before the fill. The memory leads at FF are held to the window of make
# memory-leads there.
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_eco.tcl
export ROUTE_ECO_HOLD_MARGIN
export ROUTE_ECO_LEAD_WINDOW = 30 50
export ROUTE_ECO_HOLD_ARGS

# ANTENNAS
# The kit's LEF has no antenna rules, so both repairs find nothing. They are kept so that the
# check runs and a later LEF with rules is repaired.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 1
export MAX_REPAIR_ANTENNAS_ITER_DRT = 1

# DETAILED ROUTE
export PRE_DETAIL_ROUTE_TCL  = $(PROJECT_DIR)/flow/constraints.tcl
