# LAYOUT WITH LAYPNR ON OPENROAD-FLOW-SCRIPTS
LAYOUT_DIR      := build/layout
LAYOUT_NETLIST  ?= build/synth/ldpc_dec.v
LAYOUT_SDC      ?= constraints/func.sdc
LAYOUT_THREADS  ?= 4
LAYPNR          ?= /usr/local/bin/laypnr
FLOW_HOME       ?= /opt/orfs/flow

LAYOUT_RESULTS  := $(abspath $(LAYOUT_DIR))/orfs/results/asap7/ldpc_dec/base
LAYOUT_PLATFORM := $(LAYOUT_DIR)/platform/config.mk
LAYOUT_MEMORY   := $(LAYOUT_DIR)/fakeregfile_128x64.lib
LAYOUT_CONFIG   := $(abspath flow/config.mk)

# Synthesis is done already, so the flow is told that its own netlist and SDC are current.
LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAYOUT_CONFIG) \
  OPENROAD_EXE=$(LAYPNR) \
  NUM_CORES=$(LAYOUT_THREADS) \
  LAYOUT_DIR=$(abspath $(LAYOUT_DIR)) \
  MEMORY_LIB=$(abspath $(LAYOUT_MEMORY)) \
  SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) \
  SDC_FILE=$(abspath $(LAYOUT_SDC)) \
  SKIP_REPORT_METRICS=1 \
  -o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

.PHONY: platform floorplan place place-ci picture floorplan-check check-floorplan layout-clean

# PLATFORM
platform: $(LAYOUT_PLATFORM)

$(LAYOUT_PLATFORM): flow/platform.py
	$(PYTHON) flow/platform.py --out $(LAYOUT_DIR)/platform

$(LAYOUT_MEMORY): scripts/memory_lib.py
	$(PYTHON) scripts/memory_lib.py $(LAYOUT_DIR)

# NETLIST INTO THE FLOW
# The flow is kept from remaking its own netlist and SDC, so it cannot see when they or the
# layout scripts change. Any such change starts the layout from its first stage.
LAYOUT_STAMP = $(LAYOUT_RESULTS)/inputs.stamp

LAYOUT_SCRIPTS = $(filter-out flow/place_report.tcl flow/picture.tcl,$(wildcard flow/*.tcl))

$(LAYOUT_STAMP): $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(LAYOUT_PLATFORM) $(LAYOUT_MEMORY) flow/config.mk $(LAYOUT_SCRIPTS)
	rm -rf $(LAYOUT_RESULTS) $(abspath $(LAYOUT_DIR))/orfs/logs $(abspath $(LAYOUT_DIR))/orfs/reports
	mkdir -p $(LAYOUT_RESULTS)
	cp $(LAYOUT_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	cp $(LAYOUT_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc
	touch $@

LAYOUT_INPUTS = $(LAYOUT_STAMP)

# STAGES
# The report runs in the flow's environment and leaves a status file, because the flow's
# run target passes its log through tee and so loses the exit code.
LAYOUT_REPORT = $(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath flow/place_report.tcl)

floorplan: $(LAYOUT_INPUTS)
	$(LAYOUT_FLOW) floorplan

# Memory halos and legality are judged on a legal placement, so the CI variant runs through
# detailed placement as well.
place place-ci: $(LAYOUT_INPUTS)
	$(LAYOUT_FLOW) place
	rm -f $(LAYOUT_DIR)/3_5_place_dp.status
	PLACE_STAGE=3_5_place_dp PLACE_LEGAL=1 $(LAYOUT_REPORT) RUN_LOG_NAME_STEM=place_report
	grep -qx pass $(LAYOUT_DIR)/3_5_place_dp.status

# CHECKS AND PICTURE
LAYOUT_LEFS = $(foreach flavour,L R SL,$(LAYOUT_DIR)/platform/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(LAYOUT_DIR)/platform/lef/fakeregfile_128x64.lef

floorplan-check check-floorplan:
	$(PYTHON) scripts/check_floorplan.py --def $(LAYOUT_DIR)/placed.def --config flow/config.mk \
	  --synth-netlist $(LAYOUT_RESULTS)/1_2_yosys.v --lef $(LAYOUT_LEFS) --sources $(LAYOUT_DIR)/power_sources.txt

picture:
	LAYOUT_DIR=$(abspath $(LAYOUT_DIR)) PLATFORM_DIR=$(abspath $(LAYOUT_DIR))/platform QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -threads $(LAYOUT_THREADS) -exit $(abspath flow/picture.tcl)
	convert $(LAYOUT_DIR)/ldpc_dec_placed_full.png -resize 800x -colors 64 $(LAYOUT_DIR)/ldpc_dec_placed.png

layout-clean:
	rm -rf $(LAYOUT_DIR)/orfs $(LAYOUT_DIR)/platform
