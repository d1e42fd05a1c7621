# Build, test and sign-off entry points of the ldpc_dec block.
PYTHON ?= python3
JOBS ?= 4
SIGNOFF_CONFIG := signoff/ldpc_dec.toml

.PHONY: all ci test model-test cases-check cnu-test bench-ci early signoff clean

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

# SIGN-OFF GROUPS THAT NEED ONLY THE SOURCES
bench-ci:
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

# CONSTRAINTS AND TAPS ON THE PLACED DESIGN
early:
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --early build/layout/placed.def --out build/signoff/early

include tools/synth.mk
include tools/layout.mk
include tools/sim.mk

# HAND-OVER CHECKS
DEF ?= $(firstword $(wildcard build/layout/final/ldpc_dec.def) build/layout/placed.def)
GDS ?= build/layout/final/ldpc_dec.gds

.PHONY: slvt-share gds-check

slvt-share:
	$(PYTHON) scripts/slvt_share.py --def $(DEF)

gds-check:
	$(PYTHON) scripts/check_gds.py $(GDS)

test: model-test cases-check cnu-test

ci: test bench-ci place-ci equiv-placed early floorplan-check

# WHOLE SIGN-OFF
# Every check runs even when an earlier one fails, and the target fails if any did.
SIGNOFF_OWN = floorplan-check scan-shift xcheck slvt-share gds-check

signoff: final
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --out build/signoff/ldpc_dec || status=1; \
	for check in $(SIGNOFF_OWN); do $(MAKE) --no-print-directory $$check PYTHON=$(PYTHON) || status=1; done; \
	exit $$status

clean:
	rm -rf build/*
