# CLOCK TREE
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/cts_prepare.tcl
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# MEMORY CLOCK TAPS
export MEMORY_CLOCK_LEAD   = 40
export MEMORY_CLOCK_LEVELS = 3
export MEMORY_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
