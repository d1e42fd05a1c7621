PROJECT_DIR := $(realpath $(dir $(DESIGN_CONFIG))/..)
export LAYOUT_DIR ?= $(PROJECT_DIR)/build/layout

# DESIGN
# The design's own settings (name, outline, memory rows, placement density) come from its file
# in flow/designs.
DESIGN_SETTINGS ?= $(PROJECT_DIR)/flow/designs/ldpc_dec.mk
include $(DESIGN_SETTINGS)
export DESIGN_NAME     = $(DESIGN_TOP)
export DESIGN_NICKNAME = $(DESIGN_TOP)
export PLATFORM        = asap7
export PLATFORM_DIR    = $(LAYOUT_DIR)/platform
export WORK_HOME       = $(LAYOUT_DIR)/orfs

export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/$(BUILD_DIR)/synth/$(DESIGN_TOP).v
export SDC_FILE            ?= $(PROJECT_DIR)/constraints/func.sdc

# LIBRARIES
# The first threshold voltage names the flops, clock buffers, taps and fill.
export ASAP7_USE_VT ?= LVT RVT SLVT
export CORNER        = WC
export MEMORY_LIB   ?= $(LAYOUT_DIR)/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(MEMORY_LIB)
export GDS_ALLOW_EMPTY = fakeregfile.*

# FLOORPLAN
# The utilization figure is the specification's starting target, which the floorplan check
# holds the synthesized cells to.
export DIE_AREA
export CORE_AREA
export FLOORPLAN_UTILIZATION = 0.50
export FLOORPLAN_ASPECT      = 1.4
export PRE_FLOORPLAN_TCL     = $(PROJECT_DIR)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL    = $(PROJECT_DIR)/flow/scan_swap.tcl

# MACROS
export MACRO_PLACEMENT_TCL  = $(PROJECT_DIR)/flow/macros.tcl
export MACRO_CHANNEL        = 15.0
export MACRO_PLACE_HALO     = 1.08 1.08
export MACRO_ROWS_HALO_X    = 1.08
export MACRO_ROWS_HALO_Y    = 1.08
export MACRO_ROW_NORTH
export MACRO_ROW_SOUTH
export MACRO_CENTRE_NORTH
export MACRO_CENTRE_SOUTH
export MACRO_ANCHOR_NORTH
export MACRO_ANCHOR_SOUTH

# PINS
# Pins are placed by script after the memories, so the flow's own pin placer finds them fixed.
export PRE_TAPCELL_TCL = $(PROJECT_DIR)/flow/pins.tcl
export IO_PLACER_H     = M4
export IO_PLACER_V     = M5

# POWER GRID
export PDN_TCL      = $(PROJECT_DIR)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/supply_pins.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6
export MIN_CLK_ROUTING_LAYER = M4

# PLACEMENT
export PLACE_DENSITY
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(PROJECT_DIR)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(PROJECT_DIR)/flow/place_repair.tcl
export SCAN_CHAINS            = 8
