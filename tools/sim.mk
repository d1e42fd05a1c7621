# SIMULATION WITH POPPY
POPPY         ?= poppy
SIM_THREADS   ?= 4
SIM_SEED      ?= 1
SIM_TIMEOUT   ?= 1800
FLOW_HOME     ?= /opt/orfs/flow
SIM_DIR       := $(BUILD_DIR)/own
POPPY_OPTIONS  = --seed $(SIM_SEED) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
DUT_DEFINE     = +define+TB_DUT=$(DESIGN_TOP)

# The routed netlist is taken once it exists. NETLIST on the command line overrides it, while
# the synthesis include's own default for NETLIST is ignored here.
GATE_NETLIST := $(firstword $(wildcard $(BUILD_DIR)/layout/final/$(DESIGN_TOP).v) $(BUILD_DIR)/layout/placed.v)
SIM_NETLIST   = $(if $(filter command line environment,$(origin NETLIST)),$(NETLIST),$(GATE_NETLIST))

# CELL MODELS
# The kit ships RVT models only. The LVT and SLVT cells behave the same, so the build copies
# rename the modules. empty.v adds the tap, fill and decap cells, which have no model.
SIM_CELL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_CELL_SOURCES = $(wildcard $(SIM_CELL_DIR)/asap7sc7p5t_*_RVT_TT_*.v $(SIM_CELL_DIR)/empty.v)
SIM_CELLS = $(foreach flavour,R L SL,$(SIM_DIR)/cells/cells_$(flavour).v)

$(SIM_DIR)/cells/cells_%.v: $(SIM_CELL_SOURCES)
	@test -n "$(SIM_CELL_SOURCES)" || { echo "no cell models under $(FLOW_HOME)"; exit 1; }
	mkdir -p $(dir $@)
	cat $(SIM_CELL_SOURCES) | sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@.tmp
	mv $@.tmp $@

SIM_GATE_FILES = $(SIM_NETLIST) rtl/models/fakeregfile_128x64.sv $(SIM_CELLS)

.PHONY: scan-shift xcheck xcheck-rtl xcheck-netlist

# SCAN SHIFT
# A trace fault does not stop the run, so the shift is still simulated and both verdicts are
# printed. The check step fails on either.
SCAN_DIR = $(SIM_DIR)/scan

scan-shift: $(SIM_CELLS)
	rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	$(PYTHON) scripts/scan_shift.py trace --top $(DESIGN_TOP) --netlist $(SIM_NETLIST) --out $(SCAN_DIR) --seed $(SIM_SEED) \
	  || touch $(SCAN_DIR)/trace.failed
	timeout $(SIM_TIMEOUT) $(POPPY) sim tests/scan/scan_shift_tb.sv $(SIM_GATE_FILES) -nospecify \
	  --top scan_shift_tb $(POPPY_OPTIONS) $(DUT_DEFINE) +stimulus=$(SCAN_DIR)/stimulus.hex +response=$(SCAN_DIR)/response.txt \
	  > $(SCAN_DIR)/sim.log 2>&1 || { tail -n 20 $(SCAN_DIR)/sim.log; exit 1; }
	$(PYTHON) scripts/scan_shift.py check --chains $(SCAN_DIR)/chains.json --stimulus $(SCAN_DIR)/stimulus.hex \
	  --response $(SCAN_DIR)/response.txt
	test ! -e $(SCAN_DIR)/trace.failed

# FOUR-STATE RESET CHECK
# XCHECK_REPLACE names edited copies of RTL files, which stand in for the files of the same name.
XCHECK_DIR = $(SIM_DIR)/xprop
XCHECK_REPLACE ?=
XCHECK_RTL_FILES ?= $(RTL_FILES)
XCHECK_RTL = $(foreach file,$(XCHECK_RTL_FILES),$(or $(filter %/$(notdir $(file)),$(XCHECK_REPLACE)),$(file)))

xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl:
	@test -n "$(XCHECK_RTL_FILES)" || { echo "XCHECK_RTL_FILES is empty"; exit 1; }
	mkdir -p $(XCHECK_DIR)
	timeout $(SIM_TIMEOUT) $(POPPY) sim tests/xprop/xprop_tb.sv $(XCHECK_RTL) rtl/models/fakeregfile_128x64.sv \
	  tests/models/ICGx1_ASAP7_75t_R.sv --top xprop_tb $(POPPY_OPTIONS) $(DUT_DEFINE) > $(XCHECK_DIR)/rtl.log 2>&1; \
	  status=$$?; grep -v ': read \|: write ' $(XCHECK_DIR)/rtl.log | tail -n 12; \
	  test $$status -eq 0 && grep -q '^xprop: PASS' $(XCHECK_DIR)/rtl.log

xcheck-netlist: $(SIM_CELLS)
	mkdir -p $(XCHECK_DIR)
	timeout $(SIM_TIMEOUT) $(POPPY) sim tests/xprop/xprop_tb.sv $(SIM_GATE_FILES) -nospecify \
	  --top xprop_tb $(POPPY_OPTIONS) $(DUT_DEFINE) > $(XCHECK_DIR)/netlist.log 2>&1; \
	  status=$$?; grep -v ': read \|: write ' $(XCHECK_DIR)/netlist.log | tail -n 12; \
	  test $$status -eq 0 && grep -q '^xprop: PASS' $(XCHECK_DIR)/netlist.log

# UNIT TESTS AND THE SYNDROME ORDER CHECK IN FOUR STATES
# The same tests as cnu-test, feed-test and syndrome-order, which build in Verilator like sign-off.
UNIT_DIR = $(SIM_DIR)/units
UNIT_RTL = rtl/ldpc_pkg.sv rtl/ldpc_code_pkg.sv tests/models/ICGx1_ASAP7_75t_R.sv rtl/clk_gate.sv

.PHONY: four-state-tests

four-state-tests:
	mkdir -p $(UNIT_DIR)
	timeout $(SIM_TIMEOUT) $(POPPY) sim $(UNIT_RTL) rtl/cnu_feed.sv tests/feed/feed_tb.sv --top feed_tb \
	  $(POPPY_OPTIONS) > $(UNIT_DIR)/feed.log 2>&1; status=$$?; tail -n 2 $(UNIT_DIR)/feed.log; test $$status -eq 0
	timeout $(SIM_TIMEOUT) $(POPPY) sim $(UNIT_RTL) rtl/vn_lane.sv rtl/presort.sv rtl/bubble_cn.sv rtl/wb_lane.sv \
	  rtl/cnu.sv tests/cnu/cnu_tb.sv --top cnu_tb $(POPPY_OPTIONS) +trace=tests/cases/cnu_trace.txt \
	  > $(UNIT_DIR)/cnu.log 2>&1; status=$$?; tail -n 3 $(UNIT_DIR)/cnu.log; test $$status -eq 0
	$(PYTHON) tests/order/run.py --build $(UNIT_DIR)/order --jobs 4 \
	  --simulator "$(POPPY) sim {files} --top {top} --timescale {timescale} --seed $(SIM_SEED) --threads 1 --build-threads 1"
