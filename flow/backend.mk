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
# The hold margin covers the difference between the last repair, on the global routes, and
# sign-off's extraction, which read about 2 ps worse on release 1.0. The paths between the two
# clocks get CROSSING_HOLD_MARGIN on top, for the 25 ps that the top may leave between the
# clock pins either way and 7 ps for the same difference on those longer paths.
export SETUP_SLACK_MARGIN   = 0
export HOLD_SLACK_MARGIN    = 5
export HOLD_UNCERTAINTY     = 8
export CROSSING_HOLD_MARGIN = 32
export HOLD_CELLS           = HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# STAGES
include $(dir $(DESIGN_CONFIG))cts.mk
include $(dir $(DESIGN_CONFIG))route.mk
include $(dir $(DESIGN_CONFIG))finish.mk
