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
