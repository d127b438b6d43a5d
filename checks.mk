# Verification checks of dpt, included by the top Makefile after flow/Makefile.inc

include tools/equiv.mk
include tools/sim.mk

PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RTL_SOURCES ?= $(wildcard rtl/*.sv)

# Equivalence runs must not see the build link, so the folder is taken by its real path.
CHECKS_BUILD ?= $(or $(realpath build),$(CURDIR)/build)/checks

.PHONY: equiv xcheck xcheck-rtl xcheck-netlist xcheck-final check-vt check-vt-final check-clocks check-clocks-final check-clocks-final-fast scan-sim check-selftest \
	bench-random bench-random-files

# Slow corner libraries and layout views
CHECK_MACROS = fakeram_256x128 fakeram7_64x256 fakeregfile_64x64
CHECK_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
CHECK_SLOW_LIBS = $(foreach vt,LVT SLVT,$(CHECK_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(CHECK_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(foreach group,SIMPLE AO OA,$(CHECK_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz)) \
	$(foreach macro,$(CHECK_MACROS),$(CHECK_LIB_DIR)/$(macro).lib)
CHECK_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(CHECK_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# Netlist of the placed design
LAYOUT_NETLIST = $(CHECKS_BUILD)/layout/3_place.v

LAYOUT_DB ?= $(FLOW_RESULTS)/3_place.odb

$(LAYOUT_NETLIST): $(LAYOUT_DB)
	mkdir -p $(@D)
	$(call layout_netlist,$(abspath $<),$@)

# Kit cell models for netlist simulation
# The kit models only RVT, so the L and SL cells are renamed copies, outside the repository. Cells with
# a model of our own in tb/cells are left out of the copies.
OWN_CELLS = $(basename $(notdir $(wildcard tb/cells/*.sv)))
KIT_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v) \
	$(PLATFORM_DIR)/verilog/stdcell/empty.v
CELL_MODELS = $(CHECKS_BUILD)/cells/asap7_L.v $(CHECKS_BUILD)/cells/asap7_SL.v

$(CHECKS_BUILD)/cells/asap7_%.v: $(KIT_MODELS) $(wildcard tb/cells/*.sv)
	mkdir -p $(@D)
	cat $(KIT_MODELS) | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' \
		| awk -v own=" $(OWN_CELLS) " '$$1 == "module" { name = $$2; sub(/[(;].*/, "", name); \
			skip = index(own, " " name " ") > 0 } !skip { print } $$1 == "endmodule" { skip = 0 }' > $@

# Exit status of a simulation and its closing PASS line: $(call sim_verdict,WORD,LOG)
sim_verdict = status=$$?; grep -h "$(1)" $(2) | tail -20; test $$status -eq 0 && grep -q "^$(1) PASS" $(2)

# Equivalence of the placed netlist with the RTL
EQUIV_BUILD = $(CHECKS_BUILD)/equiv
EQUIV_TOP = dpt
EQUIV_RTL = $(RTL_SOURCES)
EQUIV_PARAMETERS = CLIP_LANES=$(CLIP_LANES)
EQUIV_NETLIST = $(LAYOUT_NETLIST)
EQUIV_STAGES = $(SYNTH_BUILD)/stages
EQUIV_LIBERTY = $(CHECK_SLOW_LIBS)
EQUIV_CLOCKS = clk
EQUIV_CONSTANTS = scan_en=0
EQUIV_SCAN_OUTPUTS = scan_out
EQUIV_BUDGET_S = 600
EQUIV_THREADS = 4

equiv: $(EQUIV_NETLIST) $(EQUIV_RTL)
	$(equiv_run)

# Unknown control outputs after reset, in the RTL and in the synthesized netlist
XCHECK_BUILD = $(CHECKS_BUILD)/xcheck
# The kit's cell models come along for cells that an RTL instantiates, such as revision C's ICGx5 gates.
XCHECK_SOURCES = $(wildcard rtl/macros/*.sv) $(wildcard tb/cells/*.sv) $(CELL_MODELS) $(RTL_SOURCES)
XCHECK_NETLIST = $(NETLIST)
XCHECK_THREADS = 4

xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl: $(CELL_MODELS)
	mkdir -p $(XCHECK_BUILD)
	printf '%s\n' $(XCHECK_SOURCES) tb/xcheck_tb.sv > $(XCHECK_BUILD)/rtl.f
	$(call sim_run,$(XCHECK_BUILD)/rtl.f,xcheck_tb,$(call sim_parameter,CLIP_LANES,$(CLIP_LANES))) \
		> $(XCHECK_BUILD)/rtl.log 2>&1; $(call sim_verdict,XCHECK,$(XCHECK_BUILD)/rtl.log)

xcheck-netlist: $(XCHECK_NETLIST) $(CELL_MODELS)
	mkdir -p $(XCHECK_BUILD)
	printf '%s\n' $(CELL_MODELS) $(wildcard tb/cells/*.sv) $(wildcard rtl/macros/*.sv) $(XCHECK_NETLIST) \
		tb/xcheck_tb.sv > $(XCHECK_BUILD)/netlist.f
	$(call sim_run,$(XCHECK_BUILD)/netlist.f,xcheck_tb,$(SIM_NETLIST_OPTIONS) $(call sim_define,NETLIST)) \
		> $(XCHECK_BUILD)/netlist.log 2>&1; $(call sim_verdict,XCHECK,$(XCHECK_BUILD)/netlist.log)

# The same on the routed netlist that the views hand off, with a bench of its own that judges the ten
# ready, valid and phase outputs of the interface's resets at the ports and lists every unknown sample in
# a file beside the log. It samples scan_out but never judges it: a test output whose value in functional
# mode is the last flop of a chain, which scan-sim shifts. The macro models come from the configuration's
# own copy of the RTL (revision B1's or C's), since every configuration has the same ports.
xcheck_options = $(call sim_threads,$(XCHECK_THREADS)) +unknowns=$(XCHECK_BUILD)/$(1)_unknowns.tsv
XCHECK_FINAL_NETLIST = $(FLOW_RESULTS)/6_final.v
XCHECK_FINAL_RTL = $(patsubst %/,%,$(dir $(firstword $(RTL_SOURCES))))
XCHECK_FINAL_MODELS = $(patsubst rtl/%,$(XCHECK_FINAL_RTL)/%,$(wildcard rtl/macros/*.sv))

xcheck-final: $(XCHECK_FINAL_NETLIST) $(CELL_MODELS) $(RTL_SOURCES)
	mkdir -p $(XCHECK_BUILD)
	printf '%s\n' $(CELL_MODELS) $(wildcard tb/cells/*.sv) $(XCHECK_FINAL_MODELS) $(XCHECK_FINAL_NETLIST) \
		tb/xcheck_final_tb.sv > $(XCHECK_BUILD)/final.f
	$(call sim_run,$(XCHECK_BUILD)/final.f,xcheck_final_tb,$(SIM_NETLIST_OPTIONS) $(call sim_define,NETLIST) \
		$(call xcheck_options,final)) > $(XCHECK_BUILD)/final.log 2>&1; $(call sim_verdict,XCHECK,$(XCHECK_BUILD)/final.log)

# Testbench from random register contents
# Every register of the design starts from two-state values that a seed draws, so a check that trusts
# a register before reset has set it fails here.
design_field = $(shell $(PYTHON) -c 'import json; value = json.load(open("design.json"))$(1); \
	print(value if isinstance(value, str) else " ".join(value))')

BENCH_BUILD = $(CHECKS_BUILD)/bench
BENCH_TOP = $(call design_field,["bench"]["top"])
BENCH_SOURCES = $(wildcard tb/cells/*.sv) $(wildcard rtl/macros/*.sv) $(call design_field,["files"]) \
	$(call design_field,["bench"]["files"])
BENCH_RANDOM_MODULE = $(call design_field,["top"])
BENCH_RANDOM_TEST = workload
BENCH_RANDOM_SEEDS = $(shell seq 1 200)

bench-random: $(addprefix bench-random-,$(BENCH_RANDOM_SEEDS))

bench-random-files:
	mkdir -p $(BENCH_BUILD)
	printf '%s\n' $(BENCH_SOURCES) > $(BENCH_BUILD)/bench.f

bench-random-%: bench-random-files
	$(call sim_run,$(BENCH_BUILD)/bench.f,$(BENCH_TOP),$(call sim_random_start,$*,$(BENCH_RANDOM_MODULE)) \
		+test=$(BENCH_RANDOM_TEST)) > $(BENCH_BUILD)/random_$*.log 2>&1; \
		$(call sim_verdict,BENCH,$(BENCH_BUILD)/random_$*.log) || (grep -h "ERROR" $(BENCH_BUILD)/random_$*.log | head -20; false)

# Unit testbenches on the model's vectors
# UNIT_RTL_DIR names the RTL under test, such as revision C's copy in build/revision_c/rtl, whose macro
# models are taken from its own macros folder where it has one. A revision whose module ports differ needs
# its own copy of the benches in UNIT_TB_DIR (revision C's engine has leaf_hold, which only
# build/revision_c/tb/unit ties off). The vectors are drawn again on every run, so that a changed seed
# takes effect. They hold no lane count, because clip_tb spaces and times its steps by CLIP_LANES itself.
.PHONY: unit-benches unit-vectors-clip unit-vectors-front unit-bench-builder unit-bench-clip unit-bench-engine \
	unit-bench-intake_front unit-bench-reciprocal

UNIT_RTL_DIR ?= rtl
UNIT_TB_DIR ?= tb/unit
UNIT_CLIP_LANES ?= 4
UNIT_BUILD ?= $(CHECKS_BUILD)/unit
UNIT_VECTORS ?= $(UNIT_BUILD)/vectors
UNIT_CLIP_SEED ?= 1
UNIT_CLIP_STEPS ?= 4000
UNIT_CLIP_IDLE ?= 0
UNIT_FRONT_SEED ?= 7
UNIT_ENGINE_SEED ?= 1
UNIT_ENGINE_RAYS ?= 3000
UNIT_TIME_LIMIT_S ?= 900

UNIT_BENCHES = builder clip engine intake_front reciprocal
UNIT_CLIP_CASES = random traversal exact corners
UNIT_MACROS = $(or $(wildcard $(UNIT_RTL_DIR)/macros/*.sv),$(wildcard rtl/macros/*.sv))
UNIT_SOURCES = $(UNIT_MACROS) $(wildcard tb/cells/*.sv) $(CELL_MODELS) $(wildcard $(UNIT_RTL_DIR)/*.sv)

unit_files = mkdir -p $(UNIT_BUILD); printf '%s\n' $(UNIT_SOURCES) $(UNIT_TB_DIR)/$(1)_tb.sv > $(UNIT_BUILD)/$(1).f
unit_run = timeout -k 30 $(UNIT_TIME_LIMIT_S) $(call sim_run,$(UNIT_BUILD)/$(1).f,$(1)_tb,$(2))

# Exit status, pass lines and failure lines of a bench: $(call unit_verdict,LOG)
# Every one of the bench's UNIT_RUNS runs must print a UNIT_PASS line, and no line may match UNIT_FAILURES.
unit_verdict = status=$$?; test $$status -ne 124 || echo "no result within $(UNIT_TIME_LIMIT_S) s"; \
	grep -h "$(UNIT_LINES)\|$(UNIT_PASS)\|$(UNIT_FAILURES)" $(1) | head -30; test $$status -eq 0 \
	&& test $$(grep -c "$(UNIT_PASS)" $(1)) -eq $(UNIT_RUNS) && ! grep -q "$(UNIT_FAILURES)" $(1)

# Pass and failure lines
UNIT_RUNS = 1
UNIT_PASS = ^BENCH PASS
UNIT_FAILURES = ^BENCH FAIL\|^ERROR\|^FATAL\|: error:
UNIT_LINES = _tb: \|^phase A

# clip_tb and engine_tb print no pass line. They pass on exit status 0 with none of their failure lines,
# and with their closing count at none failed.
unit-bench-clip: UNIT_RUNS = $(words $(UNIT_CLIP_CASES))
unit-bench-clip: UNIT_PASS = ^clip: [0-9]* passed, 0 failed
unit-bench-clip: UNIT_FAILURES = ^step [0-9]\|results for\|^ERROR\|^FATAL\|: error:
unit-bench-clip: UNIT_LINES = steps from\|^clip:
unit-bench-engine: UNIT_PASS = ^[0-9]* passed, 0 failed
unit-bench-engine: UNIT_FAILURES = ^FAIL\|^ERROR\|^FATAL\|: error:
unit-bench-engine: UNIT_LINES = ^full load\|^engine_tb:\|^[0-9]* passed

# Every bench runs even when another one fails.
unit-benches:
	$(MAKE) --no-print-directory --keep-going $(addprefix unit-bench-,$(UNIT_BENCHES))

unit-vectors-clip:
	$(PYTHON) tests/make_clip_vectors.py --out $(UNIT_VECTORS)/clip --seed $(UNIT_CLIP_SEED) --steps $(UNIT_CLIP_STEPS)

unit-vectors-front:
	$(PYTHON) tests/make_front_vectors.py --out $(UNIT_VECTORS)/front --seed $(UNIT_FRONT_SEED)

# Front end
unit-bench-reciprocal: unit-vectors-front $(CELL_MODELS)
	$(call unit_files,reciprocal)
	$(call unit_run,reciprocal,+vectors=$(UNIT_VECTORS)/front/reciprocal.hex) > $(UNIT_BUILD)/reciprocal.log 2>&1; \
		$(call unit_verdict,$(UNIT_BUILD)/reciprocal.log)

unit-bench-builder unit-bench-intake_front: unit-bench-%: unit-vectors-front $(CELL_MODELS)
	$(call unit_files,$*)
	$(call unit_run,$*,+vectors=$(UNIT_VECTORS)/front) > $(UNIT_BUILD)/$*.log 2>&1; \
		$(call unit_verdict,$(UNIT_BUILD)/$*.log)

# Clip array, one run for each vector file
unit-bench-clip: unit-vectors-clip $(CELL_MODELS)
	$(call unit_files,clip)
	rm -f $(UNIT_BUILD)/clip.log; failed=0; for case in $(UNIT_CLIP_CASES); do \
		$(call unit_run,clip,$(call sim_parameter,CLIP_LANES,$(UNIT_CLIP_LANES)) \
			+vectors=$(UNIT_VECTORS)/clip/$$case.hex +idle=$(UNIT_CLIP_IDLE)) >> $(UNIT_BUILD)/clip.log 2>&1 \
			|| failed=$$?; \
	done; (exit $$failed); $(call unit_verdict,$(UNIT_BUILD)/clip.log)

# Traversal engine
unit-bench-engine: $(CELL_MODELS)
	$(call unit_files,engine)
	$(call unit_run,engine,$(call sim_parameter,CLIP_LANES,$(UNIT_CLIP_LANES)) +seed=$(UNIT_ENGINE_SEED) \
		+rays=$(UNIT_ENGINE_RAYS)) > $(UNIT_BUILD)/engine.log 2>&1; $(call unit_verdict,$(UNIT_BUILD)/engine.log)

# Vt mix of the placed design
VT_DESIGN = $(FLOW_RESULTS)/3_place.def
MAX_SLVT_PERCENT = 28

$(FLOW_RESULTS)/3_place.def: $(FLOW_RESULTS)/3_place.odb

check-vt: $(VT_DESIGN)
	$(PYTHON) scripts/check_vt.py $(VT_DESIGN) --max-slvt $(MAX_SLVT_PERCENT)

# The same on the routed design, with the clock tree and repair cells
check-vt-final: $(FLOW_RESULTS)/6_final.def
	$(PYTHON) scripts/check_vt.py $< --max-slvt $(MAX_SLVT_PERCENT)

# Register clock skew and insertion delay after the clock tree, at the slow corner
# check-clocks-final judges the routed layout with its extracted parasitics.
CLOCK_BUILD = $(CHECKS_BUILD)/clocks
CLOCK_DEF = $(FLOW_RESULTS)/4_cts.def
CLOCK_SPEF =
CLOCK_SDC = $(FUNC_SDC)
CLOCK_LEFS = $(CHECK_LEFS)
CLOCK_LIBS = $(CHECK_SLOW_LIBS)
# Without extracted wires, clock nets are estimated on M5, as in the tree's own hooks.
CLOCK_WIRE_LAYER = M5
MAX_SKEW_PS = 30
MAX_INSERTION_PS = 300

check-clocks-final: CLOCK_DEF = $(FLOW_RESULTS)/6_final.def
check-clocks-final: CLOCK_SPEF = $(FLOW_RESULTS)/6_final.spef

# The same at the fast corner, for the SRAM clocks' lead on the registers there
CHECK_FAST_LIBS = $(subst _SS_,_FF_,$(CHECK_SLOW_LIBS))
check-clocks-final-fast: CLOCK_DEF = $(FLOW_RESULTS)/6_final.def
check-clocks-final-fast: CLOCK_SPEF = $(FLOW_RESULTS)/6_final.spef
check-clocks-final-fast: CLOCK_LIBS = $(CHECK_FAST_LIBS)
check-clocks-final-fast: CLOCK_BUILD = $(CHECKS_BUILD)/clocks_fast

check-clocks check-clocks-final check-clocks-final-fast:
	mkdir -p $(CLOCK_BUILD)
	@CHECK_DEF="$(CLOCK_DEF)" CHECK_SPEF="$(CLOCK_SPEF)" CHECK_SDC="$(CLOCK_SDC)" CHECK_LEFS="$(CLOCK_LEFS)" \
	CHECK_LIBS="$(CLOCK_LIBS)" CHECK_RC="$(if $(CLOCK_SPEF),,$(PLATFORM_DIR)/setRC.tcl)" CHECK_CLOCK_LAYER=$(CLOCK_WIRE_LAYER) \
	CHECK_REPORT=$(CLOCK_BUILD)/latency.tsv MAX_SKEW_PS=$(MAX_SKEW_PS) MAX_INSERTION_PS=$(MAX_INSERTION_PS) \
	openroad -exit -no_init -no_splash scripts/check_clocks.tcl > $(CLOCK_BUILD)/check_clocks.log 2>&1; \
		status=$$?; grep -h "^check_clocks" $(CLOCK_BUILD)/check_clocks.log; exit $$status

# Shift through every scan chain of the placed netlist
SCAN_BUILD = $(CHECKS_BUILD)/scan
SCAN_NETLIST = $(LAYOUT_NETLIST)
SCAN_CHAINS = $(FLOW_RESULTS)/scan_chains.tsv
SCAN_MODELS = $(wildcard rtl/macros/*.sv)

$(FLOW_RESULTS)/scan_chains.tsv: $(FLOW_RESULTS)/3_place.odb

scan-sim: $(SCAN_NETLIST) $(SCAN_CHAINS) $(CELL_MODELS)
	mkdir -p $(SCAN_BUILD)
	$(PYTHON) scripts/scan_chains.py $(SCAN_CHAINS) --netlist $(SCAN_NETLIST) --include $(SCAN_BUILD)/scan_chains.svh
	printf '%s\n' $(CELL_MODELS) $(wildcard tb/cells/*.sv) $(SCAN_MODELS) $(SCAN_NETLIST) tb/scan_tb.sv \
		> $(SCAN_BUILD)/scan.f
	$(call sim_run,$(SCAN_BUILD)/scan.f,scan_tb,$(SIM_NETLIST_OPTIONS) $(call sim_include,$(SCAN_BUILD))) \
		> $(SCAN_BUILD)/scan.log 2>&1; $(call sim_verdict,SCAN,$(SCAN_BUILD)/scan.log)

# Each check on small inputs, sound and faulty
check-selftest:
	$(PYTHON) -m pytest -q tests/test_checks.py

# Failing paths by class of the step loop, on a routed layout at the slow and the fast corner, each
# corner in a session of its own. grade-gap times revision B's routed layout against the speed grade's
# functional constraints, the starting point of the grade's run record.
.PHONY: timing-classes grade-gap

TIMING_CLASS_DEF ?= $(FLOW_RESULTS)/6_final.def
TIMING_CLASS_SPEF ?= $(FLOW_RESULTS)/6_final.spef
TIMING_CLASS_SDC ?= $(FUNC_SDC)
TIMING_CLASS_DIR ?= $(CHECKS_BUILD)/timing_classes/$(FLOW_VARIANT)
# Endpoints within this slack are listed, so that a class that passes shows how near it is.
TIMING_CLASS_SLACK_PS = 30
TIMING_CLASS_LIBS_SS = $(VIEW_SLOW_LIBS)
TIMING_CLASS_LIBS_FF = $(VIEW_FAST_LIBS)

timing-classes: $(TIMING_CLASS_DEF)
	mkdir -p $(TIMING_CLASS_DIR)
	for corner in SS FF; do \
		libs="$(TIMING_CLASS_LIBS_SS)"; test $$corner = SS || libs="$(TIMING_CLASS_LIBS_FF)"; \
		TIMING_LEFS="$(VIEW_LEFS)" TIMING_LIBS="$$libs" TIMING_DEF=$(TIMING_CLASS_DEF) TIMING_SPEF=$(TIMING_CLASS_SPEF) \
		TIMING_SDC=$(TIMING_CLASS_SDC) TIMING_OUT=$(TIMING_CLASS_DIR)/paths_$$corner.tsv \
		TIMING_SLACK_MAX_PS=$(TIMING_CLASS_SLACK_PS) \
		$(LAYOUT_EXE) -exit -no_splash scripts/timing_paths.tcl > $(TIMING_CLASS_DIR)/paths_$$corner.log 2>&1 \
			|| { tail -20 $(TIMING_CLASS_DIR)/paths_$$corner.log; exit 1; }; \
		grep -h "^timing_paths\|^worst slack\|^tns" $(TIMING_CLASS_DIR)/paths_$$corner.log; \
	done
	$(PYTHON) scripts/timing_classes.py SS=$(TIMING_CLASS_DIR)/paths_SS.tsv FF=$(TIMING_CLASS_DIR)/paths_FF.tsv \
		--slack-max $(TIMING_CLASS_SLACK_PS) -o $(TIMING_CLASS_DIR)/classes.rst
	$(PYTHON) scripts/timing_classes.py SS=$(TIMING_CLASS_DIR)/paths_SS.tsv FF=$(TIMING_CLASS_DIR)/paths_FF.tsv \
		--slack-max $(TIMING_CLASS_SLACK_PS) --stages -o $(TIMING_CLASS_DIR)/stages.rst
	cat $(TIMING_CLASS_DIR)/classes.rst

grade-gap:
	$(MAKE) --no-print-directory timing-classes FLOW_VARIANT=b TIMING_CLASS_SDC=flow/constraints/dpt_1g2_func.sdc \
		TIMING_CLASS_DIR=$(CHECKS_BUILD)/timing_classes/gap

# Longest placed path in each stage of the node-step loop, the current variant's placement against
# revision C's. The placed DEFs are no prerequisites, because the rule for 3_place.def would run the
# flow's placement again wherever they look out of date.
.PHONY: loop-distances

LOOP_DISTANCE_DIR = $(CHECKS_BUILD)/loop_distances
LOOP_DISTANCE_LAYOUTS = c $(filter-out c,$(FLOW_VARIANT))
LOOP_DISTANCE_SDC ?= $(FUNC_SDC)
LOOP_DISTANCE_THREADS = 4
LOOP_DISTANCE_FLAGS ?= --fail-on-worse

loop-distances:
	mkdir -p $(LOOP_DISTANCE_DIR)
	for layout in $(LOOP_DISTANCE_LAYOUTS); do \
		PLATFORM_DIR=$(PLATFORM_DIR) DISTANCE_LEFS="$(VIEW_LEFS)" DISTANCE_LIBS="$(VIEW_SLOW_LIBS)" \
		DISTANCE_DEF=$(FLOW_BUILD)/results/asap7/dpt/$$layout/3_place.def DISTANCE_SDC=$(LOOP_DISTANCE_SDC) \
		DISTANCE_OUT=$(LOOP_DISTANCE_DIR)/$$layout.tsv DISTANCE_THREADS=$(LOOP_DISTANCE_THREADS) \
		$(LAYOUT_EXE) -exit -no_splash scripts/loop_distances.tcl > $(LOOP_DISTANCE_DIR)/$$layout.log 2>&1 \
			|| { tail -20 $(LOOP_DISTANCE_DIR)/$$layout.log; exit 1; }; \
		grep -h "^loop_distances\|^worst slack" $(LOOP_DISTANCE_DIR)/$$layout.log; \
	done
	$(PYTHON) scripts/loop_distances.py $(foreach layout,$(LOOP_DISTANCE_LAYOUTS),$(layout)=$(LOOP_DISTANCE_DIR)/$(layout).tsv) \
		$(LOOP_DISTANCE_FLAGS) -o $(LOOP_DISTANCE_DIR)/stages.rst

# DRC on further window samples
# Each seed draws other windows of the die. A seed whose folder already holds report.json is taken as
# it is. After the layout changes, its seed folders must be removed by hand, because the tally refuses
# runs that judged another GDS than the one in place.
.PHONY: drc-windows drc-window-runs

DRC_WINDOW_CONFIG ?= signoff/dpt-b1.toml
DRC_WINDOW_NAME ?= b1
DRC_WINDOW_SEEDS ?= $(shell seq 1 8)
DRC_WINDOW_THREADS ?= 4
DRC_WINDOW_RUNS = $(foreach seed,$(DRC_WINDOW_SEEDS),$(SIGNOFF_OUT)/drc-$(DRC_WINDOW_NAME)-s$(seed))

drc-windows:
	$(MAKE) --no-print-directory -j 2 drc-window-runs
	$(PYTHON) scripts/drc_windows.py $(DRC_WINDOW_RUNS) --require-all \
		-o $(SIGNOFF_OUT)/drc-$(DRC_WINDOW_NAME)-windows.rst

drc-window-runs: $(addsuffix /report.json,$(DRC_WINDOW_RUNS))

# A failed DRC still leaves report.json for the tally to report. A run that leaves none fails here.
$(SIGNOFF_OUT)/drc-$(DRC_WINDOW_NAME)-s%/report.json:
	$(SIGNOFF) run $(DRC_WINDOW_CONFIG) --only drc --seed $* -j $(DRC_WINDOW_THREADS) --out $(@D) > $(@D).log 2>&1; \
		tail -3 $(@D).log; test -f $@

# SRAM clock duty on the workload run
# Each macro clock pin's enable duty and gated edges over the core cycles out of reset, from revision
# C's patched copy. The bench reads its cases from revision B1's copy, so both copies are made. Revision
# B1 (MACRO_DUTY_DESIGN=design_b1.json MACRO_DUTY_OPTIONS=--ungated) has every edge on every pin.
.PHONY: macro-duty

MACRO_DUTY_BUILD = $(CHECKS_BUILD)/macro_duty
MACRO_DUTY_DESIGN ?= design_c.json
MACRO_DUTY_OPTIONS ?=
design_file_field = $(shell $(PYTHON) -c 'import json; value = json.load(open("$(1)"))$(2); \
	print(value if isinstance(value, str) else " ".join(value))')

# The gate of the macro clocks has the function of the cfg_clk gate's cell, and only its drive differs.
$(MACRO_DUTY_BUILD)/ICGx5_ASAP7_75t_L.sv: tb/cells/ICGx1_ASAP7_75t_L.sv
	mkdir -p $(@D)
	sed 's/ICGx1_ASAP7_75t_L/ICGx5_ASAP7_75t_L/g' $< > $@

macro-duty: eco-b1 revision-c $(MACRO_DUTY_BUILD)/ICGx5_ASAP7_75t_L.sv
	printf '%s\n' $(wildcard tb/cells/*.sv) $(MACRO_DUTY_BUILD)/ICGx5_ASAP7_75t_L.sv $(wildcard rtl/macros/*.sv) \
		$(call design_file_field,$(MACRO_DUTY_DESIGN),["files"]) \
		$(call design_file_field,$(MACRO_DUTY_DESIGN),["bench"]["files"]) tb/macro_duty.sv > $(MACRO_DUTY_BUILD)/bench.f
	$(call sim_run,$(MACRO_DUTY_BUILD)/bench.f,dpt_tb,+test=workload) > $(MACRO_DUTY_BUILD)/workload.log 2>&1; \
		$(call sim_verdict,BENCH,$(MACRO_DUTY_BUILD)/workload.log)
	$(PYTHON) scripts/macro_duty.py $(MACRO_DUTY_BUILD)/workload.log $(MACRO_DUTY_OPTIONS)

# Cycles without a step while nine rays traverse, by cause, on the bench's runs
# Each test runs on its own, so that make -j runs them side by side. The design file's copy of the RTL
# must have been made already (make derivative-4l for the default), and its macro models are taken from
# that copy. The bench reads its cases from revision B1's copy (make eco-b1).
.PHONY: step-stalls step-stall-files

STEP_STALL_DESIGN ?= design_4l.json
STEP_STALL_TESTS ?= workload levels stall leaf_hold hits
STEP_STALL_BUILD ?= $(CHECKS_BUILD)/step_stalls
STEP_STALL_FILES = $(call design_file_field,$(STEP_STALL_DESIGN),["files"])
STEP_STALL_MODELS = $(or $(wildcard $(dir $(firstword $(STEP_STALL_FILES)))macros/*.sv),$(wildcard rtl/macros/*.sv))

step-stalls: $(addprefix step-stall-,$(STEP_STALL_TESTS))
	$(PYTHON) scripts/step_stalls.py $(foreach test,$(STEP_STALL_TESTS),$(STEP_STALL_BUILD)/$(test).log) \
		-o $(STEP_STALL_BUILD)/stalls.rst

step-stall-files: $(MACRO_DUTY_BUILD)/ICGx5_ASAP7_75t_L.sv
	mkdir -p $(STEP_STALL_BUILD)
	printf '%s\n' $(wildcard tb/cells/*.sv) $(MACRO_DUTY_BUILD)/ICGx5_ASAP7_75t_L.sv $(STEP_STALL_MODELS) \
		$(STEP_STALL_FILES) $(call design_file_field,$(STEP_STALL_DESIGN),["bench"]["files"]) tb/step_stalls.sv \
		> $(STEP_STALL_BUILD)/bench.f

step-stall-%: step-stall-files
	$(call sim_run,$(STEP_STALL_BUILD)/bench.f,$(call design_file_field,$(STEP_STALL_DESIGN),["bench"]["top"]),+test=$*) \
		> $(STEP_STALL_BUILD)/$*.log 2>&1; $(call sim_verdict,BENCH,$(STEP_STALL_BUILD)/$*.log)

# Hold buffers of the routed layout, held to the configuration's limit where it has one
.PHONY: hold-buffers

HOLD_BUFFER_LIMIT ?=

hold-buffers: $(FLOW_RESULTS)/6_final.def
	$(PYTHON) scripts/hold_buffers.py $< --lef-dir $(PLATFORM_DIR)/lef --classes $(if $(HOLD_BUFFER_LIMIT),--max $(HOLD_BUFFER_LIMIT))

# Share of the clock's edges at each SRAM clock pin, from the activity of the sign-off's power check
.PHONY: clock-gated-share

CLOCK_SHARE_ACTIVITY ?= $(SIGNOFF_OUT)/full-c/activity/activity.tcl

clock-gated-share:
	$(PYTHON) scripts/clock_gated_share.py $(CLOCK_SHARE_ACTIVITY)

# Loaded-cycle rule of the step scheduler
# A bench of the scheduler alone makes the loaded cycles without a step that the testbench cannot reach.
# A monitor bound into the scheduler judges every cycle of that bench and of each testbench run that the
# design file lists. The design file's copy of the RTL must have been made already. The lane count
# follows the design file, and the monitor fails when the RTL is built with another.
.PHONY: loaded-cycles loaded-cycle-files loaded-cycle-unit

LOADED_CYCLES_DESIGN ?= design_c.json
LOADED_CYCLES_LANES ?= $(if $(filter design_4l.json,$(notdir $(LOADED_CYCLES_DESIGN))),4,2)
LOADED_CYCLES_TESTS ?= $(patsubst +test=%,%,$(call design_file_field,$(LOADED_CYCLES_DESIGN),["bench"]["plusargs"]))
LOADED_CYCLES_THREADS ?= 4
LOADED_CYCLES_BUILD ?= $(CHECKS_BUILD)/loaded_cycles_$(basename $(notdir $(LOADED_CYCLES_DESIGN)))
LOADED_CYCLES_FILES = $(call design_file_field,$(LOADED_CYCLES_DESIGN),["files"])
LOADED_CYCLES_MODELS = $(or $(wildcard $(dir $(firstword $(LOADED_CYCLES_FILES)))macros/*.sv),$(wildcard rtl/macros/*.sv))
LOADED_CYCLES_OPTIONS = $(call sim_threads,$(LOADED_CYCLES_THREADS)) $(call sim_define,LOADED_CYCLES_LANES=$(LOADED_CYCLES_LANES))

loaded-cycles: loaded-cycle-unit $(addprefix loaded-cycle-,$(LOADED_CYCLES_TESTS))

$(LOADED_CYCLES_BUILD)/ICGx5_ASAP7_75t_L.sv: tb/cells/ICGx1_ASAP7_75t_L.sv
	mkdir -p $(@D)
	sed 's/ICGx1_ASAP7_75t_L/ICGx5_ASAP7_75t_L/g' $< > $@

loaded-cycle-files: $(LOADED_CYCLES_BUILD)/ICGx5_ASAP7_75t_L.sv
	mkdir -p $(LOADED_CYCLES_BUILD)
	test -f "$(filter %/dpt_scheduler.sv,$(LOADED_CYCLES_FILES))"
	ls $(LOADED_CYCLES_FILES) > /dev/null
	printf '%s\n' $(filter %/dpt_scheduler.sv,$(LOADED_CYCLES_FILES)) tb/loaded_cycles.sv tb/loaded_cycles_tb.sv \
		> $(LOADED_CYCLES_BUILD)/unit.f
	printf '%s\n' $(wildcard tb/cells/*.sv) $(LOADED_CYCLES_BUILD)/ICGx5_ASAP7_75t_L.sv $(LOADED_CYCLES_MODELS) \
		$(LOADED_CYCLES_FILES) $(call design_file_field,$(LOADED_CYCLES_DESIGN),["bench"]["files"]) tb/loaded_cycles.sv \
		> $(LOADED_CYCLES_BUILD)/bench.f

# The second verdict follows an assignment, so it judges only the PASS line and both are shown.
loaded-cycle-unit: loaded-cycle-files
	$(call sim_run,$(LOADED_CYCLES_BUILD)/unit.f,loaded_cycles_tb,$(call sim_parameter,CLIP_LANES,$(LOADED_CYCLES_LANES)) \
		$(LOADED_CYCLES_OPTIONS)) > $(LOADED_CYCLES_BUILD)/unit.log 2>&1; \
		$(call sim_verdict,CASES,$(LOADED_CYCLES_BUILD)/unit.log); cases=$$?; \
		$(call sim_verdict,LOADED,$(LOADED_CYCLES_BUILD)/unit.log) && test $$cases -eq 0

# The workload reads LOADED_CYCLES after every ray has ended, so it must equal the monitor's count.
loaded-cycle-%: loaded-cycle-files
	$(call sim_run,$(LOADED_CYCLES_BUILD)/bench.f,$(call design_file_field,$(LOADED_CYCLES_DESIGN),["bench"]["top"]), \
		+test=$* $(LOADED_CYCLES_OPTIONS)) > $(LOADED_CYCLES_BUILD)/$*.log 2>&1; \
		$(call sim_verdict,BENCH,$(LOADED_CYCLES_BUILD)/$*.log); bench=$$?; \
		$(call sim_verdict,LOADED,$(LOADED_CYCLES_BUILD)/$*.log) && test $$bench -eq 0
	awk '$$1 == "FIGURE" && $$2 == "loaded_cycles" { register = $$3 } $$1 == "LOADED" && $$2 == "lanes" { judged = $$7 } \
		END { if (register == "") exit 0; print "LOADED_CYCLES " register ", monitor " judged; exit register != judged }' \
		$(LOADED_CYCLES_BUILD)/$*.log

# Directed cases of the builder's slot tags, on the RTL copy that a design file names
# The copy must have been made already (make eco-b1, revision-c or derivative-4l), and its macro models are
# taken from it. Revisions A and B1 fail both cases, because their builder tells a slot's triangles apart
# by one parity bit. The derivative runs at four lanes, the revisions at two.
.PHONY: slot-tags slot-tag-files

SLOT_TAGS_DESIGN ?= design_c.json
SLOT_TAGS_TESTS ?= failed_replaced ready_early
SLOT_TAGS_LANES ?= $(if $(filter design_4l.json,$(notdir $(SLOT_TAGS_DESIGN))),4,2)
SLOT_TAGS_BUILD ?= $(CHECKS_BUILD)/slot_tags_$(basename $(notdir $(SLOT_TAGS_DESIGN)))
SLOT_TAGS_FILES = $(call design_file_field,$(SLOT_TAGS_DESIGN),["files"])
SLOT_TAGS_MODELS = $(or $(wildcard $(dir $(firstword $(SLOT_TAGS_FILES)))macros/*.sv),$(wildcard rtl/macros/*.sv))

slot-tags: $(addprefix slot-tag-,$(SLOT_TAGS_TESTS))

slot-tag-files: $(MACRO_DUTY_BUILD)/ICGx5_ASAP7_75t_L.sv
	mkdir -p $(SLOT_TAGS_BUILD)
	printf '%s\n' $(wildcard tb/cells/*.sv) $(MACRO_DUTY_BUILD)/ICGx5_ASAP7_75t_L.sv $(SLOT_TAGS_MODELS) \
		$(SLOT_TAGS_FILES) tb/dpt_csr_master.sv tb/slot_tags_tb.sv > $(SLOT_TAGS_BUILD)/bench.f

slot-tag-%: slot-tag-files
	$(call sim_run,$(SLOT_TAGS_BUILD)/bench.f,slot_tags_tb,$(call sim_parameter,CLIP_LANES,$(SLOT_TAGS_LANES)) \
		$(call sim_threads,4) +test=$*) > $(SLOT_TAGS_BUILD)/$*.log 2>&1; $(call sim_verdict,SLOT_TAGS,$(SLOT_TAGS_BUILD)/$*.log)

# Reset port racing a clock edge, on a gate netlist
# In each pair of runs one reset port falls a few picoseconds before a clock edge in one run and as long
# after it in the other, and every sequential cell must hold the same value just after the edge in both.
# The synchronizer of that port and the first flop behind it are left out, because they sample the port
# itself. Every case runs once from the unknown start of the other netlist benches and once from each
# seed of RESET_RACE_SEEDS, whose two-state start is the same in both runs of a pair. The seeds are
# there because a flop without reset stays unknown from the unknown start, and would compare equal
# whatever it loads.
.PHONY: reset-race reset-race-files

RESET_RACE_NETLIST ?= $(NETLIST)
RESET_RACE_NAME ?= $(notdir $(patsubst %/,%,$(dir $(RESET_RACE_NETLIST))))_$(basename $(notdir $(RESET_RACE_NETLIST)))
RESET_RACE_BUILD = $(CHECKS_BUILD)/reset_race_$(RESET_RACE_NAME)
RESET_RACE_CASES = cfg_error cfg_control cfg_counters cfg_handshake core_intake core_leaf
RESET_RACE_SEEDS ?= 1 2
RESET_RACE_RUNS = $(foreach case,$(RESET_RACE_CASES),$(case) $(addprefix $(case)_seed,$(RESET_RACE_SEEDS)))
RESET_RACE_RESULTS = $(addprefix $(RESET_RACE_BUILD)/,$(addsuffix _result.txt,$(RESET_RACE_RUNS)))
RESET_RACE_THREADS = 1

# Synchronizer and first reset flop of each domain, by instance name
RESET_RACE_EXCLUDE_cfg = ^u_clocking/(u_cfg_sync/|cfg_reset_1\b)
RESET_RACE_EXCLUDE_core = ^u_clocking/(u_core_sync/|core_reset_1\b)

$(RESET_RACE_BUILD)/%/reset_race_flops.svh: $(RESET_RACE_NETLIST) $(CELL_MODELS) scripts/flop_list.py
	mkdir -p $(@D)
	$(PYTHON) scripts/flop_list.py $(RESET_RACE_NETLIST) --liberty $(CHECK_SLOW_LIBS) \
		--models $(CELL_MODELS) $(wildcard tb/cells/*.sv) --prefix reset_race_tb.dut \
		--exclude '$(RESET_RACE_EXCLUDE_$*)' --output $@

reset-race-files: $(RESET_RACE_BUILD)/cfg/reset_race_flops.svh $(RESET_RACE_BUILD)/core/reset_race_flops.svh \
		$(CELL_MODELS)
	printf '%s\n' $(CELL_MODELS) $(wildcard tb/cells/*.sv) $(wildcard rtl/macros/*.sv) $(RESET_RACE_NETLIST) \
		tb/reset_race_tb.sv > $(RESET_RACE_BUILD)/files.f

# A run is named DOMAIN_CASE or DOMAIN_CASE_seedN.
race_word = $(word $(1),$(subst _, ,$(2)))
race_start = $(if $(call race_word,3,$(1)),$(call sim_random_start,$(patsubst seed%,%,$(call race_word,3,$(1))),dpt))
race_options = $(SIM_NETLIST_OPTIONS) $(call sim_threads,$(RESET_RACE_THREADS)) \
	$(call sim_include,$(RESET_RACE_BUILD)/$(call race_word,1,$(1))) $(call race_start,$(1)) \
	+race_reset=$(call race_word,1,$(1)) +race_case=$(call race_word,2,$(1))

# The result file holds PASS or FAIL, so that every pair runs and the list ends the check. Both runs go
# ahead when one fails, and the comparison fails on a missing dump.
$(RESET_RACE_BUILD)/%_result.txt: reset-race-files
	rm -f $(addprefix $(RESET_RACE_BUILD)/$*_,before.txt after.txt compare.txt) $@
	failed=0; \
	for side in before after; do \
		$(call sim_run,$(RESET_RACE_BUILD)/files.f,reset_race_tb,$(call race_options,$*) +race=$$side \
			+dump=$(RESET_RACE_BUILD)/$*_$$side.txt) > $(RESET_RACE_BUILD)/$*_$$side.log 2>&1; \
		status=$$?; grep -h "^RACE" $(RESET_RACE_BUILD)/$*_$$side.log; \
		test $$status -eq 0 && grep -q "^RACE PASS" $(RESET_RACE_BUILD)/$*_$$side.log || failed=1; \
	done; \
	$(PYTHON) scripts/flop_compare.py $(RESET_RACE_BUILD)/$*_before.txt $(RESET_RACE_BUILD)/$*_after.txt --name $* \
		> $(RESET_RACE_BUILD)/$*_compare.txt 2>&1 || failed=1; \
	grep -m 30 "differs:" $(RESET_RACE_BUILD)/$*_compare.txt; grep -v "differs:" $(RESET_RACE_BUILD)/$*_compare.txt; \
	if test $$failed -eq 0; then echo PASS > $@; else echo FAIL > $@; fi

reset-race-%: $(RESET_RACE_BUILD)/%_result.txt
	grep -q "^PASS" $<

reset-race: $(RESET_RACE_RESULTS)
	failed=0; \
	for run in $(RESET_RACE_RUNS); do \
		result=$$(cat $(RESET_RACE_BUILD)/$${run}_result.txt 2>/dev/null || echo "no result"); \
		echo "RACE $(RESET_RACE_NAME) $$run: $$result"; \
		test "$$result" = PASS || failed=$$((failed + 1)); \
	done; \
	if test $$failed -eq 0; then echo "RACE $(RESET_RACE_NAME) PASS: $(words $(RESET_RACE_RUNS)) run pairs agree on every flop"; \
	else echo "RACE $(RESET_RACE_NAME) FAIL: $$failed of $(words $(RESET_RACE_RUNS)) run pairs differ or did not finish"; false; fi
