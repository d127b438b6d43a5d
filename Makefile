# LAUDATION-DPT: RTL to GDS of the displacement min-max pyramid traverser

PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CONFIG = signoff/dpt.toml
SIGNOFF_OUT = build/signoff

.PHONY: all ci test model-test cases function early signoff clean

all: place

include flow/Makefile.inc

# Reference model and its exact-intersection check
model-test:
	$(PYTHON) -m pytest -q tests

# Test vectors written by the model
cases:
	$(PYTHON) tests/make_cases.py

# Function checks on the RTL: design rules, testbench and mutants
function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,goals --out $(SIGNOFF_OUT)/function

# Constraints and taps on the placed design
early: place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.def --out $(SIGNOFF_OUT)/early

# Everything that CI runs on a landing
ci: model-test function check-floorplan equiv early

clean:
	rm -rf build/flow build/signoff
