include $(dir $(DESIGN_CONFIG))config.mk

# CORNERS
# Placement repairs the slow corner alone. From the clock tree on, hold is repaired at the fast
# corner as well, so both are loaded, each with the register file view.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MEMORY_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMORY_LIB)

# The flow drops SDC_FILE before the hooks run, and the port budgets must be read again once
# the tree exists.
export FUNC_SDC = $(SDC_FILE)

# REPAIR
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 10

# STAGES
include $(dir $(DESIGN_CONFIG))cts.mk
include $(dir $(DESIGN_CONFIG))route.mk
include $(dir $(DESIGN_CONFIG))finish.mk
