# Build, test and sign-off entry points of the ldpc_dec block and its two-unit derivative.
PYTHON ?= python3
JOBS ?= 4

# DESIGNS
# Each design's name, outline, build folder and check bounds stand in its settings file. A
# target works on DESIGN; make signoff and make ci take both.
DESIGNS ?= ldpc_dec_dual ldpc_dec
DESIGN ?= ldpc_dec
DESIGN_SETTINGS = flow/designs/$(DESIGN).mk
include $(DESIGN_SETTINGS)

# Installed flow scripts and process kits
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

.PHONY: all ci tests-ci ci-design signoff-design test model-test cases-check cnu-test feed-test bank-test hold-test top-test drc-windows-test syndrome-order mutant-tests bench-ci early signoff clean

all: place

# MODEL AND GENERATED FILES
model-test:
	cd model && $(PYTHON) -m pytest -q tests

cases-check:
	$(PYTHON) model/gen_code_pkg.py --check
	$(PYTHON) model/gen_cases.py --check
	$(PYTHON) model/gen_cnu_vectors.py --check

# UNIT TESTS
cnu-test:
	CNU_BUILD=build/cnu-test bash tests/cnu/run.sh

feed-test:
	FEED_BUILD=build/feed-test bash tests/feed/run.sh

# The memory wrapper's strobes, the check-node unit's output hold and the top's round-trip and
# drop figures, each the test of a mutant that the sign-off draw left alive.
bank-test:
	BANK_BUILD=build/bank-test bash tests/bank/run.sh

hold-test:
	HOLD_BUILD=build/hold-test bash tests/hold/run.sh

# The DRC window script against clips that the test draws: few vias in a neighbour's margin, and
# wiring across two windows.
drc-windows-test:
	$(PYTHON) tests/drc_windows/run.py --build build/drc-windows-test

top-test:
	for design in $(DESIGNS); do TOP_DESIGN=$$design TOP_BUILD=build/top-test/$$design bash tests/top/run.sh || exit 1; done

# The testbench's runs with a checker bound into the check-node unit, in RTL simulation only.
syndrome-order:
	$(PYTHON) tests/order/run.py --build build/syndrome-order --jobs 4

# Each mutant is applied to a copy of rtl/ under build/, and the test named for it must fail.
# MUTANT_JOBS mutants run side by side, each building with four threads.
MUTANT_JOBS ?= 3
mutant-tests:
	$(PYTHON) tests/mutants/run.py --build build/mutant-tests --jobs $(MUTANT_JOBS)

# SIGN-OFF GROUPS THAT NEED ONLY THE SOURCES
bench-ci:
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff/ci-function

# CONSTRAINTS AND TAPS ON THE PLACED DESIGN
early:
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --early $(LAYOUT_DIR)/placed.def --out $(BUILD_DIR)/signoff/early

include tools/synth.mk
include tools/layout.mk
include tools/sim.mk

# HAND-OVER CHECKS
DEF ?= $(firstword $(wildcard $(LAYOUT_DIR)/final/$(DESIGN_TOP).def) $(LAYOUT_DIR)/placed.def)
GDS ?= $(LAYOUT_DIR)/final/$(DESIGN_TOP).gds

.PHONY: slvt-share gds-check pin-map pin-map-check clock-crossing

slvt-share:
	$(PYTHON) scripts/slvt_share.py --def $(DEF) --top $(DESIGN_TOP)

gds-check:
	$(PYTHON) scripts/check_gds.py $(GDS) --top $(DESIGN_TOP)

# The pin map in the integration notes is generated from the delivered abstract (PIN_MAP in the
# design's settings).

# The hand-over checks read the release views unless CHECK_VIEWS names an ECO's.
CHECK_VIEWS ?= $(VIEWS_DIR)

pin-map: $(VIEWS_DIR)/manifest.txt
	$(PYTHON) scripts/pin_map.py $(VIEWS_DIR)/$(DESIGN_TOP).lef --cell $(DESIGN_TOP) --out $(PIN_MAP)

pin-map-check: $(CHECK_VIEWS)/manifest.txt
	$(PYTHON) scripts/pin_map.py $(CHECK_VIEWS)/$(DESIGN_TOP).lef --cell $(DESIGN_TOP) --out $(dir $(CHECK_VIEWS))pin_map.rst
	cmp $(PIN_MAP) $(dir $(CHECK_VIEWS))pin_map.rst

# Worst slacks between the two clocks in the views, at both corners: the offset that the top
# may leave between the two clock pins, which must reach 25 ps each way.
CROSSING_REPORT ?= $(BUILD_DIR)/clock_crossing.txt
CROSSING_LEAST_OFFSET = 25

clock-crossing: $(CHECK_VIEWS)/manifest.txt
	$(PYTHON) scripts/clock_crossing.py --top $(DESIGN_TOP) --netlist $(CHECK_VIEWS)/$(DESIGN_TOP).v \
	  --spef $(CHECK_VIEWS)/$(DESIGN_TOP).spef \
	  --corner slow $(CHECK_VIEWS)/$(DESIGN_TOP)_func_slow.sdc --liberty $(call view_liberty,SS) \
	  --corner fast $(CHECK_VIEWS)/$(DESIGN_TOP)_func_fast.sdc --liberty $(call view_liberty,FF) \
	  --least-offset $(CROSSING_LEAST_OFFSET) > $(CROSSING_REPORT); status=$$?; cat $(CROSSING_REPORT); exit $$status

# Cells and power by group on the final layout. The hold-cell count is held to HOLD_CELL_LIMIT
# of the design's settings; the breakdown with power needs a sign-off run's per-instance power.
BREAKDOWN_NETLIST ?= $(LAYOUT_FINAL)/$(DESIGN_TOP).v
BREAKDOWN_POWER ?= $(BUILD_DIR)/signoff/$(DESIGN_TOP)/power/instances.tsv

.PHONY: hold-cells breakdown memory-leads

# Every memory's clock lead over its bank-side input registers at FF, from the layout's final
# report on its own extraction.
MEMORY_LEAD_WINDOW = 30 50

memory-leads:
	$(PYTHON) scripts/memory_leads.py $(LAYOUT_DIR)/orfs/logs/asap7/$(DESIGN_TOP)/base/6_report.log --window $(MEMORY_LEAD_WINDOW)

hold-cells:
	$(PYTHON) scripts/cell_breakdown.py --top $(DESIGN_TOP) --netlist $(BREAKDOWN_NETLIST) --lef $(LAYOUT_LEFS) \
	  --liberty $(ASAP7_SLOW_LIBS) $(LAYOUT_MEMORY) --max-hold $(HOLD_CELL_LIMIT)

breakdown:
	$(PYTHON) scripts/cell_breakdown.py --top $(DESIGN_TOP) --netlist $(BREAKDOWN_NETLIST) --lef $(LAYOUT_LEFS) \
	  --liberty $(ASAP7_SLOW_LIBS) $(LAYOUT_MEMORY) --power $(BREAKDOWN_POWER)

# Placement picture with each unit in a colour of its own, for judging the floorplan. It reads
# the placed DEF unless UNITS_DEF names another.
UNITS_DEF ?= $(LAYOUT_DIR)/placed.def

.PHONY: unit-picture

unit-picture:
	$(PYTHON) scripts/unit_picture.py --def $(UNITS_DEF) --lef $(LAYOUT_LEFS) --out $(LAYOUT_DIR)/$(DESIGN_TOP)_units.png

test: model-test cases-check cnu-test feed-test bank-test hold-test top-test drc-windows-test syndrome-order four-state-tests

# The unit tests and the two designs' checks run side by side, each design at half of JOBS.
ci:
	status=0; \
	$(MAKE) --no-print-directory -j 3 --output-sync=recurse tests-ci $(addprefix ci-,$(DESIGNS)) JOBS=$$(( $(JOBS) / 2 )) || status=1; \
	exit $$status

tests-ci:
	$(MAKE) --no-print-directory -j 1 test mutant-tests

# Each design's steps run in order, since each reads what the one before it wrote.
ci-%:
	$(MAKE) --no-print-directory -j 1 DESIGN=$* ci-design

ci-design: bench-ci place-ci equiv-placed early floorplan-check power-sources-check

# SUPPLY FEED POINTS FOR SIGN-OFF
POWER_SOURCES_HEADER = \
  "\# Generated by flow/supply_pins.tcl from the grid: one feed point at each end of every M7 strap.\n\# make power-sources copies it here, and make power-sources-check fails when the two differ.\n[power]\n"

.PHONY: power-sources power-sources-check

power-sources:
	{ printf $(POWER_SOURCES_HEADER); cat $(LAYOUT_DIR)/power_sources.toml; } > $(POWER_SOURCES)

power-sources-check:
	tail -n +4 $(POWER_SOURCES) | cmp - $(LAYOUT_DIR)/power_sources.toml

# WHOLE SIGN-OFF
# Every check runs even when an earlier one fails, and the target fails if any did. A release
# run adds SIGNOFF_ARGS=--record, which writes its figures to runs/signoff.csv. The place target
# runs the placement checks and writes the placed DEF that the floorplan check reads.
SIGNOFF_OWN = floorplan-check scan-shift xcheck slvt-share gds-check pin-map-check clock-crossing hold-cells memory-leads input-hold
SIGNOFF_ARGS ?=

# The designs are built and signed off one after the other, because the derivative's sign-off
# needs most of the machine's memory. The derivative goes first, as the longer of the two. SIGNOFF_JOBS sets each design's parallel sign-off tools.
signoff:
	status=0; \
	for design in $(DESIGNS); do \
	  $(MAKE) --no-print-directory DESIGN=$$design signoff-design || status=1; \
	done; \
	exit $$status

signoff-design: place final views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(BUILD_DIR)/signoff/$(DESIGN_TOP) || status=1; \
	for check in $(SIGNOFF_OWN); do $(MAKE) --no-print-directory $$check PYTHON=$(PYTHON) || status=1; done; \
	exit $$status

clean:
	rm -rf build/*
