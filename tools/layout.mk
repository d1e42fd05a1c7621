# LAYOUT WITH LAYPNR ON OPENROAD-FLOW-SCRIPTS
LAYOUT_DIR      := $(BUILD_DIR)/layout
LAYOUT_NETLIST  ?= $(BUILD_DIR)/synth/$(DESIGN_TOP).v
LAYOUT_SDC      ?= $(LAYOUT_DIR)/layout.sdc
LAYOUT_THREADS  ?= 4
LAYPNR          ?= /usr/local/bin/laypnr
FLOW_HOME       ?= /opt/orfs/flow

LAYOUT_RESULTS  := $(abspath $(LAYOUT_DIR))/orfs/results/asap7/$(DESIGN_TOP)/base
LAYOUT_PLATFORM := $(LAYOUT_DIR)/platform/config.mk
LAYOUT_MEMORY   := $(LAYOUT_DIR)/fakeregfile_128x64.lib
LAYOUT_CONFIG   := $(abspath flow/config.mk)

# Synthesis is done already, so the flow is told that its own netlist and SDC are current.
LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAYOUT_CONFIG) \
  DESIGN_SETTINGS=$(abspath $(DESIGN_SETTINGS)) \
  OPENROAD_EXE=$(LAYPNR) \
  NUM_CORES=$(LAYOUT_THREADS) \
  LAYOUT_DIR=$(abspath $(LAYOUT_DIR)) \
  MEMORY_LIB=$(abspath $(LAYOUT_MEMORY)) \
  SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) \
  SDC_FILE=$(abspath $(LAYOUT_SDC)) \
  SKIP_REPORT_METRICS=1 \
  -o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

.PHONY: platform floorplan place place-ci cts route final gds eco views picture floorplan-check check-floorplan layout-clean

# PLATFORM
platform: $(LAYOUT_PLATFORM)

# The layout reads the functional constraints with the scan enable left free.
$(LAYOUT_DIR)/layout.sdc: constraints/func.sdc constraints/layout.sdc
	mkdir -p $(LAYOUT_DIR)
	cat constraints/func.sdc constraints/layout.sdc > $@

$(LAYOUT_PLATFORM): flow/platform.py
	$(PYTHON) flow/platform.py --out $(LAYOUT_DIR)/platform

$(LAYOUT_MEMORY): scripts/memory_lib.py
	$(PYTHON) scripts/memory_lib.py $(LAYOUT_DIR)

# NETLIST INTO THE FLOW
# The flow is kept from remaking its own netlist and SDC, so it cannot see when they or the
# layout scripts change. Any such change starts the layout from its first stage.
LAYOUT_STAMP = $(LAYOUT_RESULTS)/inputs.stamp

LAYOUT_BACKEND_SCRIPTS = flow/constraints.tcl flow/stage_reports.tcl flow/cts_prepare.tcl flow/cts_repair.tcl \
  flow/scan_order.tcl flow/memory_taps.tcl flow/route_layers.tcl flow/route_repair.tcl flow/route_eco.tcl flow/final_report.tcl \
  flow/eco.tcl
# The views scripts read only the final database, and the views rule names them itself, as
# the ECO rules name the ECO's scripts.
LAYOUT_SCRIPTS = $(filter-out flow/place_report.tcl flow/picture.tcl flow/views.tcl flow/views_sdc.tcl flow/eco_patch.tcl flow/input_hold.tcl \
  $(LAYOUT_BACKEND_SCRIPTS),$(wildcard flow/*.tcl))

$(LAYOUT_STAMP): $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(LAYOUT_PLATFORM) $(LAYOUT_MEMORY) flow/config.mk $(DESIGN_SETTINGS) $(LAYOUT_SCRIPTS)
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

# BACK END
# The back-end stages read flow/backend.mk, which adds both corners and the stage settings to
# the placement settings. Each stage restarts from the database that the one before it saved,
# so a change to a stage's own settings or scripts reruns only that stage and those after it.
# The tree builder's options are given whole because CTS_ARGS replaces the flow's own. The
# skew bound keeps the builder from spending skew on timing.
LAYOUT_CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 40 \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# The hold repair on the detailed routes mends only the ends that miss its margin. Without the
# option the repair went on lifting ends that met it, and added 414 cells for one miss.
LAYOUT_ECO_HOLD_ARGS = -hold_missed_only

LAYOUT_BACKEND = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/backend.mk) \
  DESIGN_SETTINGS=$(abspath $(DESIGN_SETTINGS)) \
  OPENROAD_EXE=$(LAYPNR) \
  NUM_CORES=$(LAYOUT_THREADS) \
  LAYOUT_DIR=$(abspath $(LAYOUT_DIR)) \
  MEMORY_LIB=$(abspath $(LAYOUT_MEMORY)) \
  SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) \
  SDC_FILE=$(abspath $(LAYOUT_SDC)) \
  SKIP_REPORT_METRICS=1 \
  CTS_ARGS="$(LAYOUT_CTS_ARGS)" \
  ROUTE_ECO_HOLD_ARGS="$(LAYOUT_ECO_HOLD_ARGS)"

LAYOUT_PLACED = $(LAYOUT_RESULTS)/3_place.odb
LAYOUT_CTS    = $(LAYOUT_RESULTS)/4_cts.odb
LAYOUT_ROUTED = $(LAYOUT_RESULTS)/5_route.odb
LAYOUT_FINAL  = $(LAYOUT_DIR)/final
LAYOUT_ECO    = $(LAYOUT_DIR)/eco

$(LAYOUT_PLACED): $(LAYOUT_INPUTS)
	$(LAYOUT_FLOW) place

cts: $(LAYOUT_CTS)

$(LAYOUT_CTS): $(LAYOUT_PLACED) flow/backend.mk flow/cts.mk flow/constraints.tcl flow/stage_reports.tcl \
               flow/cts_prepare.tcl flow/cts_repair.tcl flow/scan_order.tcl flow/scan_chains.tcl flow/memory_taps.tcl
	$(LAYOUT_BACKEND) do-4_1_cts do-4_cts

route: $(LAYOUT_ROUTED)

$(LAYOUT_ROUTED): $(LAYOUT_CTS) flow/route.mk flow/route_layers.tcl flow/route_repair.tcl flow/route_eco.tcl flow/memory_taps.tcl
	$(LAYOUT_BACKEND) do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The DEF is written before extraction, which drops the router's patches, and the GDS is
# streamed from the flow's results folder because the layer file finds the LEFs from there.
# The GDS's build dates are cleared, so that the same layout gives the same checksum.
final gds: $(LAYOUT_FINAL)/$(DESIGN_TOP).gds

$(LAYOUT_FINAL)/$(DESIGN_TOP).gds: $(LAYOUT_ROUTED) flow/finish.mk flow/final_report.tcl scripts/gds_dates.py
	$(LAYOUT_BACKEND) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	mkdir -p $(LAYOUT_FINAL)
	cp $(LAYOUT_RESULTS)/6_final.def $(LAYOUT_FINAL)/$(DESIGN_TOP).def
	cp $(LAYOUT_RESULTS)/6_final.odb $(LAYOUT_FINAL)/$(DESIGN_TOP).odb
	cp $(LAYOUT_RESULTS)/6_final.v $(LAYOUT_FINAL)/$(DESIGN_TOP).v
	cp $(LAYOUT_RESULTS)/6_final.sdc $(LAYOUT_FINAL)/$(DESIGN_TOP).sdc
	cp $(LAYOUT_RESULTS)/6_final.gds $@
	$(PYTHON) scripts/gds_dates.py $@

# ECO
# A round on the final database, in a flow variant of its own. Sign-off's parasitics are used
# where its timing run left them. The repair is held to steps that change few cells.
ECO_SIGNOFF ?= $(BUILD_DIR)/signoff/layout-timing
ECO_ROUTE_ARGS ?=
ECO_RESULTS  = $(abspath $(LAYOUT_DIR))/orfs/results/asap7/$(DESIGN_TOP)/eco
ECO_FLOW     = $(LAYOUT_BACKEND) FLOW_VARIANT=eco

eco: $(LAYOUT_ECO)/$(DESIGN_TOP).gds

$(LAYOUT_ECO)/$(DESIGN_TOP).gds: $(LAYOUT_FINAL)/$(DESIGN_TOP).gds flow/eco.tcl scripts/gds_dates.py
	rm -f $(ECO_RESULTS)/eco.status
	$(ECO_FLOW) ECO_SOURCE=$(LAYOUT_RESULTS)/6_final.odb ECO_PARASITICS=$(abspath $(ECO_SIGNOFF))/parasitics \
	  ECO_REPAIR_ARGS="-few_cells" ECO_ROUTE_ARGS="$(ECO_ROUTE_ARGS)" run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=eco
	grep -qx pass $(ECO_RESULTS)/eco.status
	$(ECO_FLOW) do-gds
	mkdir -p $(LAYOUT_ECO)
	cp $(ECO_RESULTS)/6_final.def $(LAYOUT_ECO)/$(DESIGN_TOP).def
	cp $(ECO_RESULTS)/6_final.odb $(LAYOUT_ECO)/$(DESIGN_TOP).odb
	cp $(ECO_RESULTS)/6_final.v $(LAYOUT_ECO)/$(DESIGN_TOP).v
	cp $(ECO_RESULTS)/6_final.sdc $(LAYOUT_ECO)/$(DESIGN_TOP).sdc
	cp $(ECO_RESULTS)/6_final.gds $@
	$(PYTHON) scripts/gds_dates.py $@

# HAND-OFF VIEWS
# Each corner's timing view comes from a session of its own. The views' SDC leaves out the
# input driver, which the timing model would otherwise count into every arc.
VIEWS_DIR = $(LAYOUT_DIR)/views
VIEW_MODES = func shift
VIEW_SDCS  = $(foreach mode,$(VIEW_MODES),$(DESIGN_TOP)_$(mode)_slow.sdc $(DESIGN_TOP)_$(mode)_fast.sdc)
VIEW_FILES = $(DESIGN_TOP).gds $(DESIGN_TOP).lef $(DESIGN_TOP)_slow.lib $(DESIGN_TOP)_fast.lib $(DESIGN_TOP).v \
  $(DESIGN_TOP).spef $(VIEW_SDCS) $(DESIGN_TOP)_top.tcl

# The mode SDCs are written back from a session on the final database at each corner, so that
# they hold the port budgets as numbers against a register clock pin and need no other file.
# The check reads each of them in a plain timer with the netlist and that corner's Liberty.
view_liberty = $(foreach vt,LVT RVT SLVT,$(wildcard $(LAYOUT_DIR)/platform/lib/NLDM/asap7sc7p5t_*_$(vt)_$(1)_nldm_2[12]*.lib*)) \
  $(LAYOUT_MEMORY)

views: $(VIEWS_DIR)/manifest.txt

# The release views and those of an ECO share the recipe, with their folders set per target.
$(VIEWS_DIR)/manifest.txt: VIEWS_OUT = $(VIEWS_DIR)
$(VIEWS_DIR)/manifest.txt: VIEWS_FINAL = $(LAYOUT_FINAL)
$(VIEWS_DIR)/manifest.txt: VIEWS_RESULTS = $(LAYOUT_RESULTS)
$(VIEWS_DIR)/manifest.txt: VIEWS_VARIANT =
$(VIEWS_DIR)/manifest.txt: VIEWS_CONSTRAINTS = constraints
$(VIEWS_DIR)/manifest.txt: $(LAYOUT_FINAL)/$(DESIGN_TOP).gds constraints/func.sdc constraints/shift.sdc

VIEWS_SCRIPTS = flow/views.tcl flow/views_sdc.tcl scripts/abstract_reserve.py scripts/check_views.py handoff/$(DESIGN_TOP)_top.tcl

$(VIEWS_DIR)/manifest.txt: $(VIEWS_SCRIPTS)
	rm -rf $(VIEWS_OUT)
	mkdir -p $(VIEWS_OUT)
	grep -v '^set_driving_cell' $(VIEWS_CONSTRAINTS)/func.sdc > $(VIEWS_OUT)/$(DESIGN_TOP)_views.sdc
	for corner in slow fast; do \
	  $(LAYOUT_BACKEND) $(VIEWS_VARIANT) CORNERS=$$corner VIEWS_DIR=$(abspath $(VIEWS_OUT)) \
	    VIEW_SDC=$(abspath $(VIEWS_OUT))/$(DESIGN_TOP)_views.sdc \
	    run RUN_SCRIPT=$(abspath flow/views.tcl) RUN_LOG_NAME_STEM=views_$$corner; \
	  test -s $(VIEWS_OUT)/$(DESIGN_TOP)_$$corner.lib || { echo "views: no $$corner timing view"; exit 1; }; \
	done
	for mode in $(VIEW_MODES); do for corner in slow fast; do \
	  $(LAYOUT_BACKEND) $(VIEWS_VARIANT) CORNERS=$$corner VIEWS_DIR=$(abspath $(VIEWS_OUT)) VIEW_MODE=$$mode \
	    MODE_SDC=$(abspath $(VIEWS_CONSTRAINTS))/$$mode.sdc run RUN_SCRIPT=$(abspath flow/views_sdc.tcl) \
	    RUN_LOG_NAME_STEM=views_sdc_$${mode}_$$corner; \
	  test -s $(VIEWS_OUT)/$(DESIGN_TOP)_$${mode}_$$corner.sdc || { echo "views: no $$mode SDC at $$corner"; exit 1; }; \
	done; done
	$(PYTHON) scripts/abstract_reserve.py $(VIEWS_OUT)/$(DESIGN_TOP)_full.lef $(VIEWS_OUT)/$(DESIGN_TOP).lef
	rm $(VIEWS_OUT)/$(DESIGN_TOP)_full.lef $(VIEWS_OUT)/$(DESIGN_TOP)_views.sdc
	cp $(VIEWS_FINAL)/$(DESIGN_TOP).gds $(VIEWS_FINAL)/$(DESIGN_TOP).v $(VIEWS_OUT)/
	cp $(VIEWS_RESULTS)/6_final.spef $(VIEWS_OUT)/$(DESIGN_TOP).spef
	cp handoff/$(DESIGN_TOP)_top.tcl $(VIEWS_OUT)/
	$(PYTHON) scripts/check_views.py --top $(DESIGN_TOP) --lef $(VIEWS_OUT)/$(DESIGN_TOP).lef \
	  --lib $(VIEWS_OUT)/$(DESIGN_TOP)_slow.lib $(VIEWS_OUT)/$(DESIGN_TOP)_fast.lib \
	  --top-script $(VIEWS_OUT)/$(DESIGN_TOP)_top.tcl --tech-lef $(wildcard $(LAYOUT_DIR)/platform/lef/asap7_tech_*.lef) \
	  --netlist $(VIEWS_OUT)/$(DESIGN_TOP).v --def $(VIEWS_FINAL)/$(DESIGN_TOP).def \
	  --sdc $(foreach mode,$(VIEW_MODES),$(VIEWS_OUT)/$(DESIGN_TOP)_$(mode)_slow.sdc) --sta-liberty $(call view_liberty,SS) \
	  --sdc $(foreach mode,$(VIEW_MODES),$(VIEWS_OUT)/$(DESIGN_TOP)_$(mode)_fast.sdc) --sta-liberty $(call view_liberty,FF)
	cd $(VIEWS_OUT) && sha256sum $(VIEW_FILES) > manifest.txt

# INPUT HOLD WITHOUT A DRIVER
# Every input at FF with the final parasitics, no driver cell and 0 ps of minimum delay, as the
# top may drive it. INPUT_HOLD_EXTRA_SDC adds constraints after the functional ones.
INPUT_HOLD_DIR = $(LAYOUT_DIR)/input_hold
INPUT_HOLD_EXTRA_SDC ?=

.PHONY: input-hold

input-hold: $(LAYOUT_FINAL)/$(DESIGN_TOP).gds
	rm -rf $(INPUT_HOLD_DIR)
	mkdir -p $(INPUT_HOLD_DIR)
	grep -v '^set_driving_cell' constraints/func.sdc > $(INPUT_HOLD_DIR)/no_driver.sdc
	$(LAYOUT_BACKEND) CORNERS=fast INPUT_HOLD_SDC=$(abspath $(INPUT_HOLD_DIR))/no_driver.sdc \
	  INPUT_HOLD_EXTRA_SDC=$(if $(INPUT_HOLD_EXTRA_SDC),$(abspath $(INPUT_HOLD_EXTRA_SDC))) \
	  INPUT_HOLD_STATUS=$(abspath $(INPUT_HOLD_DIR))/status run RUN_SCRIPT=$(abspath flow/input_hold.tcl) \
	  RUN_LOG_NAME_STEM=input_hold
	grep -h '^input_hold:' $(LAYOUT_DIR)/orfs/logs/asap7/$(DESIGN_TOP)/base/input_hold.log > $(INPUT_HOLD_DIR)/report.txt
	head -n 5 $(INPUT_HOLD_DIR)/report.txt
	tail -n 2 $(INPUT_HOLD_DIR)/report.txt
	grep -qx pass $(INPUT_HOLD_DIR)/status

# CHECKS AND PICTURE
LAYOUT_LEFS = $(foreach flavour,L R SL,$(LAYOUT_DIR)/platform/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(LAYOUT_DIR)/platform/lef/fakeregfile_128x64.lef

# The release checks its placed DEF; an ECO checks its final one.
FLOORPLAN_DEF ?= $(LAYOUT_DIR)/placed.def
FLOORPLAN_NETLIST ?= $(LAYOUT_RESULTS)/1_2_yosys.v

floorplan-check check-floorplan:
	$(PYTHON) scripts/check_floorplan.py --def $(FLOORPLAN_DEF) --config flow/config.mk $(DESIGN_SETTINGS) \
	  --outline $(FLOORPLAN_OUTLINE) \
	  --synth-netlist $(FLOORPLAN_NETLIST) --lef $(LAYOUT_LEFS) --sources $(LAYOUT_DIR)/power_sources.txt

# The picture is of the release layout, or of an ECO's with PICTURE_FINAL naming its folder.
PICTURE_FINAL ?= $(LAYOUT_FINAL)

picture: $(PICTURE_FINAL)/$(DESIGN_TOP).gds
	PICTURE_DEF=$(abspath $(PICTURE_FINAL))/$(DESIGN_TOP).def PICTURE_FULL=$(abspath $(PICTURE_FINAL))/$(DESIGN_TOP)_routed_full.png \
	  PLATFORM_DIR=$(abspath $(LAYOUT_DIR))/platform QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -threads $(LAYOUT_THREADS) -exit $(abspath flow/picture.tcl)
	convert $(PICTURE_FINAL)/$(DESIGN_TOP)_routed_full.png -resize 800x -colors 64 $(PICTURE_FINAL)/$(DESIGN_TOP)_routed.png

layout-clean:
	rm -rf $(LAYOUT_DIR)/orfs $(LAYOUT_DIR)/platform
