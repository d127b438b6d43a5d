# LAUDATION-DPT: RTL to GDS of the displacement min-max pyramid traverser

PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CONFIG = signoff/dpt.toml
SIGNOFF_OUT = build/signoff
SIGNOFF_JOBS ?= 8

.PHONY: all ci test model-test cases function early signoff signoff-record own-checks clean

all: place

include flow/Makefile.inc
include checks.mk

# Reference model and its exact-intersection check
model-test:
	$(PYTHON) -m pytest -q tests

# Test vectors written by the model
cases:
	$(PYTHON) tests/make_cases.py

# Function checks on the RTL: design rules, testbench, coverage and mutants. The goals include the die
# area, which only a layout gives, so they are judged in the whole sign-off.
function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# Constraints and taps on the placed design
early: place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.def --out $(SIGNOFF_OUT)/early

# The project's own checks on the layout
own-checks: check-floorplan check-vt check-vt-final check-clocks-final scan-sim xcheck equiv

# Whole sign-off of the routed design; signoff-record also renews runs/signoff.csv
signoff: gds own-checks
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/full

signoff-record: gds own-checks
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT)/full

# Everything that CI runs on a landing
ci: model-test xcheck bench-random function check-floorplan check-vt scan-sim equiv early

clean:
	rm -rf build/flow build/signoff
