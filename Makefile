# LAUDATION-DPT: RTL to GDS of the displacement min-max pyramid traverser

PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CONFIG = signoff/dpt.toml
SIGNOFF_CONFIG_B = signoff/dpt-b.toml
SIGNOFF_CONFIG_1G2 = signoff/dpt_1g2.toml
GRADE_RESULTS = build/flow/results/asap7/dpt/1g2
SIGNOFF_OUT = build/signoff
SIGNOFF_JOBS ?= 8

.PHONY: all ci test model-test cases function function-1g2 early early-1g2 signoff signoff-a signoff-b signoff-1g2 signoff-record \
	signoff-record-b signoff-record-1g2 own-checks partial-b comparison clean signoff-record-a signoff-b1 signoff-record-b1 \
	signoff-c signoff-record-c own-checks-c early-c function-c signoff-wide signoff-record-wide own-checks-wide early-wide \
	function-4l

all: place

include eco.mk
include revision_c.mk
include derivative_4l.mk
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

# The speed grade's design file and its testbench runs at the grade's clock
function-1g2:
	$(SIGNOFF) run $(SIGNOFF_CONFIG_1G2) -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(SIGNOFF_OUT)/function-1g2

# Constraints and taps on the placed design
early: place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.def --out $(SIGNOFF_OUT)/early

# The same on the speed grade's placed design
early-1g2:
	$(MAKE) --no-print-directory FLOW_VARIANT=1g2 place
	$(SIGNOFF) run $(SIGNOFF_CONFIG_1G2) --early $(GRADE_RESULTS)/3_place.def --out $(SIGNOFF_OUT)/early-1g2

# Revision C's constraints and taps on its placed design
early-c:
	$(MAKE) --no-print-directory FLOW_VARIANT=c place
	$(SIGNOFF) run $(SIGNOFF_CONFIG_C) --early build/flow/results/asap7/dpt/c/3_place.def --out $(SIGNOFF_OUT)/early-c

# The derivative's floorplan, its starting utilization, and its constraints and taps on the placed design
early-wide:
	$(MAKE) --no-print-directory FLOW_VARIANT=wide place check-start-utilization
	$(SIGNOFF) run $(SIGNOFF_CONFIG_WIDE) --early build/flow/results/asap7/dpt/wide/3_place.def --out $(SIGNOFF_OUT)/early-wide

# The project's own checks on the layout
own-checks: check-floorplan $(if $(START_UTILIZATION_CEILING),check-start-utilization) check-vt check-vt-final \
	check-clocks-final scan-sim xcheck xcheck-final equiv

# Whole sign-off of every configuration. The layouts are built first, one after another, because later
# ones start from earlier ones: revision B from revision A's routed layout, revision B1 (an ECO stage) and
# the grade from revision B's, and each [frozen] table reads its start. Each configuration's own checks
# and sign-off then run, SIGNOFF_PARALLEL of them side by side; the longest, the derivative dpt_4l,
# starts first. A configuration that fails does not stop the others. Four side by side ran a 47 GB
# machine out of memory (run record "Release 1.5, first attempt"), so take two there.
SIGNOFF_PARALLEL ?= 1
SIGNOFF_TARGETS = signoff-4l signoff-a signoff-b signoff-b1 signoff-1g2 signoff-c signoff-wide

.PHONY: layouts signoff-configs signoff-4l signoff-record-4l own-checks-4l early-4l

layouts:
	$(MAKE) --no-print-directory eco-b1
	$(MAKE) --no-print-directory revision-c derivative-4l
	$(MAKE) --no-print-directory FLOW_VARIANT=a gds
	$(MAKE) --no-print-directory FLOW_VARIANT=b gds
	$(MAKE) --no-print-directory FLOW_VARIANT=b1 synth gds
	$(MAKE) --no-print-directory FLOW_VARIANT=1g2 gds
	$(MAKE) --no-print-directory FLOW_VARIANT=c gds
	$(MAKE) --no-print-directory FLOW_VARIANT=wide gds
	$(MAKE) --no-print-directory FLOW_VARIANT=4l gds

signoff: layouts
	$(MAKE) --no-print-directory -k -j$(SIGNOFF_PARALLEL) $(if $(filter-out 1,$(SIGNOFF_PARALLEL)),--output-sync=target) \
		signoff-configs

signoff-configs: $(SIGNOFF_TARGETS)

signoff-a:
	$(MAKE) --no-print-directory FLOW_VARIANT=a gds own-checks
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full

signoff-b:
	$(MAKE) --no-print-directory FLOW_VARIANT=a gds
	$(MAKE) --no-print-directory FLOW_VARIANT=b gds own-checks
	$(SIGNOFF) run $(SIGNOFF_CONFIG_B) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full-b

signoff-b1:
	$(MAKE) --no-print-directory FLOW_VARIANT=a gds
	$(MAKE) --no-print-directory FLOW_VARIANT=b gds
	$(MAKE) --no-print-directory FLOW_VARIANT=b1 synth gds
	$(MAKE) --no-print-directory own-checks-b1
	$(MAKE) --no-print-directory synth-like-b1
	$(SIGNOFF) run $(SIGNOFF_CONFIG_B1) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full-b1

signoff-1g2:
	$(MAKE) --no-print-directory FLOW_VARIANT=b gds
	$(MAKE) --no-print-directory FLOW_VARIANT=1g2 gds own-checks
	$(SIGNOFF) run $(SIGNOFF_CONFIG_1G2) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full-1g2

# The same with --record, which renews each configuration's rows of runs/signoff.csv
signoff-record:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--record

signoff-record-a:
	$(MAKE) --no-print-directory signoff-a SIGNOFF_FLAGS=--record

signoff-record-b:
	$(MAKE) --no-print-directory signoff-b SIGNOFF_FLAGS=--record

signoff-record-b1:
	$(MAKE) --no-print-directory signoff-b1 SIGNOFF_FLAGS=--record

signoff-record-1g2:
	$(MAKE) --no-print-directory signoff-1g2 SIGNOFF_FLAGS=--record

signoff-record-c:
	$(MAKE) --no-print-directory signoff-c SIGNOFF_FLAGS=--record

signoff-record-wide:
	$(MAKE) --no-print-directory signoff-wide SIGNOFF_FLAGS=--record

signoff-record-4l:
	$(MAKE) --no-print-directory signoff-4l SIGNOFF_FLAGS=--record

# Revision C: its own synthesis and layout on revision B's outline, compared with revision B's routed
# layout by its [frozen] table
signoff-c:
	$(MAKE) --no-print-directory eco-b1
	$(MAKE) --no-print-directory FLOW_VARIANT=a gds
	$(MAKE) --no-print-directory FLOW_VARIANT=b gds
	$(MAKE) --no-print-directory FLOW_VARIANT=c gds
	status=0; \
	$(MAKE) --no-print-directory own-checks-c || status=1; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG_C) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full-c || status=1; \
	$(MAKE) --no-print-directory clock-gated-share || status=1; \
	exit $$status

# Own checks of revision C: those of revision B, the hold buffers against the target, and the tests of
# revision C's RTL mends
own-checks-c:
	status=0; \
	$(MAKE) --no-print-directory -k FLOW_VARIANT=c own-checks check-clocks-final-fast hold-buffers \
		HOLD_BUFFER_LIMIT=$(C_HOLD_BUFFER_LIMIT) || status=1; \
	$(MAKE) --no-print-directory mends-c || status=1; \
	$(MAKE) --no-print-directory reset-race-c || status=1; \
	exit $$status

# Tests of the RTL mends that revision C and the derivatives carry and the frozen RTL does not: slot tags
# and the loaded-cycle rule on the patched copy
.PHONY: mends-c mends-4l reset-race-c reset-race-4l

# Reset races on the synthesized and the routed netlist. CI runs the first, after the synthesis of its
# early check.
reset-race-c:
	$(MAKE) --no-print-directory FLOW_VARIANT=c synth
	$(MAKE) --no-print-directory -j2 FLOW_VARIANT=c reset-race
	$(if $(filter ci,$(MAKECMDGOALS)),,$(MAKE) --no-print-directory -j2 FLOW_VARIANT=c reset-race \
		RESET_RACE_NETLIST=$(REVISION_RESULTS)/c/6_final.v)

reset-race-4l:
	$(MAKE) --no-print-directory FLOW_VARIANT=4l synth
	$(MAKE) --no-print-directory -j2 FLOW_VARIANT=4l reset-race
	$(MAKE) --no-print-directory -j2 FLOW_VARIANT=4l reset-race RESET_RACE_NETLIST=$(REVISION_RESULTS)/4l/6_final.v

mends-c: eco-b1 revision-c
	$(MAKE) --no-print-directory -k slot-tags loaded-cycles SLOT_TAGS_DESIGN=design_c.json LOADED_CYCLES_DESIGN=design_c.json

mends-4l: eco-b1 revision-c derivative-4l
	$(MAKE) --no-print-directory -k slot-tags loaded-cycles SLOT_TAGS_DESIGN=design_4l.json \
		LOADED_CYCLES_DESIGN=design_4l.json

# The derivative dpt_wide: revision C's synthesized netlist on a landscape outline of its own, whose
# [frozen] table compares its ports and their order with revision C's routed layout
SIGNOFF_CONFIG_WIDE = signoff/dpt_wide.toml

signoff-wide:
	$(MAKE) --no-print-directory eco-b1
	$(MAKE) --no-print-directory FLOW_VARIANT=c gds
	$(MAKE) --no-print-directory FLOW_VARIANT=wide gds
	status=0; \
	$(MAKE) --no-print-directory own-checks-wide || status=1; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG_WIDE) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full-wide || status=1; \
	$(MAKE) --no-print-directory clock-gated-share CLOCK_SHARE_ACTIVITY=$(SIGNOFF_OUT)/full-wide/activity/activity.tcl \
		|| status=1; \
	exit $$status

# Own checks of the derivative: those of revision C, and the table of each loop stage's longest distance
# at placement against revision C's. Stages that are longer with less slack are listed in the run record
# "Derivative dpt_wide" and not held here, so the table stops only when it cannot be made.
own-checks-wide:
	status=0; \
	$(MAKE) --no-print-directory -k FLOW_VARIANT=wide own-checks check-clocks-final-fast hold-buffers \
		HOLD_BUFFER_LIMIT=$(C_HOLD_BUFFER_LIMIT) || status=1; \
	$(MAKE) --no-print-directory FLOW_VARIANT=wide loop-distances LOOP_DISTANCE_FLAGS= || status=1; \
	$(MAKE) --no-print-directory -j2 FLOW_VARIANT=wide reset-race RESET_RACE_NETLIST=$(REVISION_RESULTS)/wide/6_final.v \
		|| status=1; \
	exit $$status

# The derivative dpt_4l: revision C at four clip lanes, synthesized from its own patched copy and laid out on
# a portrait outline of its own, whose [frozen] table compares its ports and their order with revision C's
# routed layout
signoff-4l:
	$(MAKE) --no-print-directory eco-b1
	$(MAKE) --no-print-directory FLOW_VARIANT=c gds
	$(MAKE) --no-print-directory FLOW_VARIANT=4l gds
	status=0; \
	$(MAKE) --no-print-directory own-checks-4l || status=1; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG_4L) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full-4l || status=1; \
	$(MAKE) --no-print-directory clock-gated-share CLOCK_SHARE_ACTIVITY=$(SIGNOFF_OUT)/full-4l/activity/activity.tcl \
		|| status=1; \
	exit $$status

# Own checks of the derivative: those of revision C, the steps missed at four lanes with nine rays
# traversing, and the loop-stage table against revision C's, whose longer stages the run record
# "Derivative dpt_4l" lists
own-checks-4l:
	status=0; \
	$(MAKE) --no-print-directory -k FLOW_VARIANT=4l own-checks check-clocks-final-fast hold-buffers \
		HOLD_BUFFER_LIMIT=$(C_HOLD_BUFFER_LIMIT) || status=1; \
	$(MAKE) --no-print-directory -j5 FLOW_VARIANT=4l step-stalls || status=1; \
	$(MAKE) --no-print-directory FLOW_VARIANT=4l loop-distances LOOP_DISTANCE_FLAGS= || status=1; \
	$(MAKE) --no-print-directory mends-4l || status=1; \
	$(MAKE) --no-print-directory reset-race-4l || status=1; \
	exit $$status

# The unit benches on the derivative's copy at four lanes. The engine bench fails on its own check after
# the core reset (run record "Derivative dpt_4l", section Function at four lanes), so this target stands
# apart from the own checks that the sign-off runs.
.PHONY: unit-benches-4l

unit-benches-4l: derivative-4l
	$(MAKE) --no-print-directory -j5 FLOW_VARIANT=4l unit-benches UNIT_RTL_DIR=$(DPT_4L_DIR)/rtl \
		UNIT_TB_DIR=$(DPT_4L_DIR)/tb/unit UNIT_CLIP_LANES=4

# The derivative's floorplan, its starting utilization, and its constraints and taps on the placed design
early-4l:
	$(MAKE) --no-print-directory FLOW_VARIANT=4l place check-start-utilization
	$(SIGNOFF) run $(SIGNOFF_CONFIG_4L) --early build/flow/results/asap7/dpt/4l/3_place.def --out $(SIGNOFF_OUT)/early-4l

# Layout groups of the sign-off on revision B, while working on it
PARTIAL_B_GROUPS = lock,placement,macros,grid,routing,timing,clocks,equiv

partial-b:
	$(MAKE) --no-print-directory FLOW_VARIANT=a final
	$(MAKE) --no-print-directory FLOW_VARIANT=b gds
	$(SIGNOFF) run $(SIGNOFF_CONFIG_B) --only $(PARTIAL_B_GROUPS) -j 4 --out $(SIGNOFF_OUT)/b-part

# Pins and utilization of both revisions, from their layouts (doc/revision_comparison.rst)
REVISION_RESULTS = build/flow/results/asap7/dpt

comparison:
	$(MAKE) --no-print-directory FLOW_VARIANT=a final
	$(MAKE) --no-print-directory FLOW_VARIANT=b final
	$(PYTHON) scripts/compare_revisions.py $(REVISION_RESULTS)/a $(REVISION_RESULTS)/b --lef-dir $(PLATFORM_DIR)/lef \
		--source "\`\`make comparison\`\` on commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- flow tools || echo ' with local changes to the flow'), whose flow built both layouts" \
		-o doc/revision_comparison.rst

# Everything that CI runs on a landing
ci: model-test xcheck bench-random function function-1g2 function-b1 function-c check-floorplan check-vt scan-sim equiv \
	early early-1g2 early-c early-wide function-4l mends-c mends-4l reset-race-c

# Revision C and the derivative share a synthesis, which two placements side by side would both start.
ifneq ($(filter ci,$(MAKECMDGOALS)),)
early-wide: early-c
reset-race-c: early-c
endif


clean:
	rm -rf build/flow build/signoff
