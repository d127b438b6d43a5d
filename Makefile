# LAUDATION-DPT: RTL to GDS of the displacement min-max pyramid traverser

PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CONFIG = signoff/dpt.toml
SIGNOFF_OUT = build/signoff

.PHONY: all ci test model-test cases function early signoff clean

all: place

include flow/Makefile.inc
include checks.mk

# Reference model and its exact-intersection check
model-test:
	$(PYTHON) -m pytest -q tests

# Test vectors written by the model
cases:
	$(PYTHON) tests/make_cases.py

# Function checks on the RTL: design rules, testbench, goals, coverage and mutants
function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --only lock,design,bench,goals,coverage,mutants --out $(SIGNOFF_OUT)/function

# Constraints and taps on the placed design
early: place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.def --out $(SIGNOFF_OUT)/early

# Everything that CI runs on a landing
ci: model-test xcheck function check-floorplan check-vt scan-sim equiv early

clean:
	rm -rf build/flow build/signoff
