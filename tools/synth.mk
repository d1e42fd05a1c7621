# LIBRARIES
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_SLOW_LIBS = $(foreach vt,LVT RVT SLVT, \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)

# SOURCES
RTL_PACKAGES = rtl/ldpc_pkg.sv rtl/ldpc_code_pkg.sv
RTL_FILES = $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/*.sv)))

# SYNTHESIS
PYTHON ?= python3
SYNTH_DIR ?= $(BUILD_DIR)/synth
SYNTH_TOP ?= $(DESIGN_TOP)
SYNTH_SDC ?= constraints/func.sdc
SYNTH_THREADS ?= 4
MEMORY_LIB = $(SYNTH_DIR)/fakeregfile_128x64.lib
SYNTH_NETLIST = $(SYNTH_DIR)/$(SYNTH_TOP).v

.PHONY: synth memory-lib equiv equiv-placed

memory-lib: $(MEMORY_LIB)

$(MEMORY_LIB): scripts/memory_lib.py
	$(PYTHON) scripts/memory_lib.py $(SYNTH_DIR)

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): tools/synth.tcl $(RTL_FILES) $(SYNTH_SDC) $(MEMORY_LIB)
	mkdir -p $(SYNTH_DIR)
	@echo "synthesis of $(SYNTH_TOP) into $(SYNTH_DIR)"
	@SYNTH_DIR=$(SYNTH_DIR) SYNTH_TOP=$(SYNTH_TOP) SYNTH_SDC=$(SYNTH_SDC) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_LIBS="$(ASAP7_SLOW_LIBS) $(MEMORY_LIB)" RTL_FILES="$(RTL_FILES)" \
	gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/results.txt $(SYNTH_DIR)/vt_mix.txt
	@grep -H "slack (" $(SYNTH_DIR)/path_*.txt

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# synthesis folder with each job's inputs one level below. Scan outputs are taken off both sides
# because the chains are stitched after synthesis.
NETLIST ?= $(SYNTH_NETLIST)
EQ_NAME ?= synth
EQ_BUDGET_S ?= 3600
EQ_ROOT = $(realpath $(SYNTH_DIR))
EQ_DIR = $(EQ_ROOT)/eq_$(EQ_NAME)
EQ_LIBS = $(ASAP7_SLOW_LIBS) $(EQ_ROOT)/fakeregfile_128x64.lib

equiv: $(NETLIST) $(MEMORY_LIB)
	@for source in $(RTL_FILES); do [ $(NETLIST) -nt $$source ] || echo "note: $(NETLIST) is older than $$source"; done
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)
	@echo "reference of $(SYNTH_TOP) in $(EQ_DIR)"
	@gatesyn ref --top $(SYNTH_TOP) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
		--findings $(EQ_DIR)/findings.txt -o $(EQ_DIR)/reference.v $(RTL_FILES) \
		> $(EQ_DIR)/reference.log 2>&1 || { tail -20 $(EQ_DIR)/reference.log; exit 1; }
	@$(PYTHON) tools/eqcheck/prepare.py $(NETLIST) $(EQ_DIR) --top $(SYNTH_TOP) --remove-port scan_out \
		$(addprefix --lib ,$(EQ_LIBS)) --hints stages --threads $(SYNTH_THREADS) --budget $(EQ_BUDGET_S)
	@echo "eqcheck $(NETLIST) against the RTL"
	@cd $(EQ_ROOT) && /usr/bin/time -f "eqcheck wall time %e s" eqcheck --config eq_$(EQ_NAME)/job.yaml \
		> eq_$(EQ_NAME)/eqcheck.log 2>&1; status=$$?; tail -15 $(EQ_DIR)/eqcheck.log; exit $$status

PLACED_NETLIST ?= $(BUILD_DIR)/layout/placed.v

equiv-placed:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) equiv NETLIST=$(PLACED_NETLIST) EQ_NAME=placed
