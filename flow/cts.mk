# CLOCK TREE
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/cts_prepare.tcl
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# MEMORY CLOCK TAPS
export MEMORY_CLOCK_LEAD   = 42
export MEMORY_CLOCK_LEVELS
export MEMORY_CLOCK_BUFFER = BUFx12_ASAP7_75t_L

# SCAN ORDER
export SCAN_ORDER_STEP = 4

# AXI_CLK INSERTION
export AXI_CLOCK_DELAY_BUFFER = BUFx4_ASAP7_75t_L

# CLOCK GATE DRIVE
# Set in the design's settings; where CLOCK_GATE_SLEW is empty the repairs size the gates.
export CLOCK_GATE_SLEW
export CLOCK_GATE_CELLS
