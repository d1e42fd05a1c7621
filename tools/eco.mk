# ECO 1 ON THE RELEASE 1.0 DATABASE
# The patched copy of the RTL is synthesized as the release was. The patch script compares the
# two synthesized netlists register by register and writes the cells to remove and add in the
# routed database, which the layout round then places, repairs for hold and routes.
ECO1_SYNTH_DIR = $(ECO1_DIR)/synth
ECO1_NETLIST   = $(ECO1_SYNTH_DIR)/ldpc_dec.v
ECO1_PATCH_DIR = $(ECO1_DIR)/patch
ECO1_PATCH     = $(ECO1_PATCH_DIR)/patch.tcl
ECO1_RESULTS   = $(abspath $(LAYOUT_DIR))/orfs/results/asap7/ldpc_dec/eco1
ECO1_FLOW      = $(LAYOUT_BACKEND) FLOW_VARIANT=eco1

# The core-to-axi hold checks are repaired to this much slack, in ps, so that the top may leave
# 25 ps between the clock pins with some to spare. The ECO round adds it to the specification's
# hold uncertainty for that clock pair only.
ECO1_CROSSING_HOLD ?= 32
ECO1_HOLD_UNCERTAINTY = 8

.PHONY: eco1-synth eco1-patch eco1 eco1-views

eco1-synth: $(ECO1_NETLIST)

# The synthesis rule itself makes the netlist in the make call below, which names this folder.
ifneq ($(SYNTH_DIR),$(ECO1_SYNTH_DIR))
$(ECO1_NETLIST): $(ECO1_SOURCE)/design.json tools/synth.tcl
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO1_SYNTH_DIR) RTL_FILES="$(ECO1_RTL_FILES)" \
	  SYNTH_SDC=$(ECO1_SOURCE)/constraints/func.sdc
endif

eco1-patch: $(ECO1_PATCH)

$(ECO1_PATCH): $(ECO1_NETLIST) $(SYNTH_NETLIST) $(LAYOUT_FINAL)/ldpc_dec.gds scripts/eco_patch.py
	mkdir -p $(ECO1_PATCH_DIR)
	$(PYTHON) scripts/eco_patch.py --old $(SYNTH_NETLIST) --new $(ECO1_NETLIST) --routed $(LAYOUT_FINAL)/ldpc_dec.v \
	  --lef $(LAYOUT_LEFS) --liberty $(ASAP7_SLOW_LIBS) --scope u_axil_regs. \
	  --tcl $@.tmp --summary $(ECO1_PATCH_DIR)/summary.json \
	  --frozen $(ECO1_PATCH_DIR)/frozen.toml --frozen-start $(LAYOUT_FINAL)/ldpc_dec.def --frozen-keep $(ECO1_FROZEN_KEEP)
	mv $@.tmp $@

# The frozen table of the ECO's sign-off lists the removed cells and the added flops by name,
# from the patch. It is committed, and checked against the patch of every build.
ECO1_FROZEN = signoff/ldpc_dec_eco1_frozen.toml
ECO1_FROZEN_KEEP = ports pins pin_order outline placement clock_tree

.PHONY: eco1-frozen eco1-frozen-check

eco1-frozen: $(ECO1_PATCH)
	cp $(ECO1_PATCH_DIR)/frozen.toml $(ECO1_FROZEN)

eco1-frozen-check: $(ECO1_PATCH)
	cmp $(ECO1_FROZEN) $(ECO1_PATCH_DIR)/frozen.toml

eco1: $(ECO1_FINAL)/ldpc_dec.gds

$(ECO1_FINAL)/ldpc_dec.gds: $(ECO1_PATCH) $(LAYOUT_FINAL)/ldpc_dec.gds flow/eco1.tcl scripts/gds_dates.py
	rm -rf $(ECO1_RESULTS) $(abspath $(LAYOUT_DIR))/orfs/logs/asap7/ldpc_dec/eco1
	mkdir -p $(ECO1_RESULTS)
	$(ECO1_FLOW) ECO_SOURCE=$(LAYOUT_RESULTS)/6_final.odb ECO_PATCH=$(abspath $(ECO1_PATCH)) ECO_PREFIX=eco1 \
	  ECO_WINDOW_MARGIN=5 ECO_CROSSING_HOLD=$(ECO1_CROSSING_HOLD) ECO_HOLD_UNCERTAINTY=$(ECO1_HOLD_UNCERTAINTY) \
	  run RUN_SCRIPT=$(abspath flow/eco1.tcl) RUN_LOG_NAME_STEM=eco1
	grep -qx pass $(ECO1_RESULTS)/eco.status
	$(ECO1_FLOW) do-gds
	mkdir -p $(ECO1_FINAL)
	cp $(ECO1_RESULTS)/6_final.def $(ECO1_FINAL)/ldpc_dec.def
	cp $(ECO1_RESULTS)/6_final.odb $(ECO1_FINAL)/ldpc_dec.odb
	cp $(ECO1_RESULTS)/6_final.v $(ECO1_FINAL)/ldpc_dec.v
	cp $(ECO1_RESULTS)/6_final.sdc $(ECO1_FINAL)/ldpc_dec.sdc
	cp $(ECO1_RESULTS)/eco_changes.txt $(ECO1_DIR)/layout/changes.txt
	cp $(ECO1_RESULTS)/6_final.gds $@
	$(PYTHON) scripts/gds_dates.py $@

eco1-views: $(ECO1_VIEWS)/manifest.txt

$(ECO1_VIEWS)/manifest.txt: VIEWS_OUT = $(ECO1_VIEWS)
$(ECO1_VIEWS)/manifest.txt: VIEWS_FINAL = $(ECO1_FINAL)
$(ECO1_VIEWS)/manifest.txt: VIEWS_RESULTS = $(ECO1_RESULTS)
$(ECO1_VIEWS)/manifest.txt: VIEWS_VARIANT = FLOW_VARIANT=eco1
$(ECO1_VIEWS)/manifest.txt: VIEWS_CONSTRAINTS = $(ECO1_SOURCE)/constraints
$(ECO1_VIEWS)/manifest.txt: $(ECO1_FINAL)/ldpc_dec.gds
