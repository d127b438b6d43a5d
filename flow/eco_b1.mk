# Revision B1: revision B's routed layout, changed in metal only for register map version 2.
# Included at the end of flow/Makefile.inc; eco.mk makes the patched copy of the RTL.

ECO_BASE_RESULTS = $(FLOW_BUILD)/results/asap7/dpt/b
ECO_PATCH = $(FLOW_RESULTS)/eco_patch.tcl
ECO_TABLE = $(FLOW_RESULTS)/eco_patch.tsv
ECO_LIBERTY = $(call VIEW_CELL_LIBS,SS)

ifeq ($(FLOW_VARIANT),b1)
# The layout's settings are revision B's, from revision B's floorplan folder.
FLOORPLAN_BUILD = $(FLOW_BUILD)/floorplan/b
CHECKS_BUILD = $(or $(realpath build),$(CURDIR)/build)/checks/b1
REVISION_FLOW_VARS =

$(B1_RTL_SOURCES): $(ECO_B1_STAMP)

$(ECO_BASE_RESULTS)/6_final.def:
	$(MAKE) --no-print-directory FLOW_VARIANT=b final

# The patch: spares chosen and nets found on revision B's own netlist and layout
$(ECO_PATCH): $(ECO_BASE_RESULTS)/6_final.def scripts/eco_patch.py
	mkdir -p $(FLOW_RESULTS)
	$(PYTHON) scripts/eco_patch.py --netlist $(ECO_BASE_RESULTS)/6_final.v --def $< --liberty $(ECO_LIBERTY) \
		--tcl $@ --table $(ECO_TABLE) > $(FLOW_RESULTS)/eco_patch.log 2>&1 || (tail -5 $(FLOW_RESULTS)/eco_patch.log; false)
	tail -6 $(FLOW_RESULTS)/eco_patch.log

# The ECO stage writes the routed database that the flow's last stage takes, with revision B's constraints.
$(FLOW_RESULTS)/6_1_fill.odb: $(ECO_PATCH) flow/scripts/eco_b1.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) ECO_DB_IN=$(ECO_BASE_RESULTS)/6_final.odb ECO_SDC_IN=$(ECO_BASE_RESULTS)/6_final.sdc \
	ECO_LIBS="$(VIEW_SLOW_LIBS)" ECO_PATCH=$(ECO_PATCH) ECO_REPORTS=$(FLOW_RESULTS) ECO_DB_OUT=$@ NUM_CORES=$(NUM_CORES) \
	$(ECO_ROUTE_VARS) $(LAYOUT_EXE) -exit -no_splash flow/scripts/eco_b1.tcl > $(FLOW_RESULTS)/eco.log 2>&1 \
		|| (tail -20 $(FLOW_RESULTS)/eco.log; false)
	cp $(ECO_BASE_RESULTS)/6_final.sdc $(FLOW_RESULTS)/6_1_fill.sdc
	cp $(ECO_BASE_RESULTS)/6_final.sdc $(FLOW_RESULTS)/6_final.sdc
	grep "^ECO: .*nets touched" $(FLOW_RESULTS)/eco.log

$(FLOW_RESULTS)/6_final.def: $(FLOW_RESULTS)/6_1_fill.odb flow/scripts/final_report_pre.tcl \
		flow/scripts/final_report_post.tcl
	$(ORFS) do-6_report

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.def
	$(ORFS) do-gds

# The layout picture (make FLOW_VARIANT=b1 doc/layout_b1.png) marks the spare cells and the nets that
# the change added.
PICTURE := PICTURE_MARK_CELLS="spare_*" PICTURE_MARK_NETS="eco_b1_*" $(PICTURE)

# Revision B1 has revision B's pins, shape for shape.
VIEW_CHECK_REFERENCE = build/views/b/$(VIEW_TOP).lef
VIEW_CHECK_NEEDS = views $(VIEW_CHECK_REFERENCE)

build/views/b/$(VIEW_TOP).lef:
	$(MAKE) --no-print-directory FLOW_VARIANT=b views
endif

# Own checks of revision B1 on its routed netlist and layout: Vt share, clocks, scan shift through
# revision B's chains, the four-state reset run on the patched RTL, its synthesized netlist and the
# routed netlist, and the timing of the paths through the change. The sign-off's equiv and rtl checks
# prove the final netlist. On the routed netlist scan_out comes from the last flop of each chain, a data
# register without reset, and the four-state run lists it without judging it.
B1_RESULTS = $(FLOW_BUILD)/results/asap7/dpt/b1
B1_CHECK_VARS = FLOW_VARIANT=b1 LAYOUT_DB=$(abspath $(B1_RESULTS)/6_final.odb) \
	LAYOUT_NETLIST=$(or $(realpath build),$(CURDIR)/build)/checks/b1/layout/6_final.v \
	SCAN_CHAINS=$(ECO_BASE_RESULTS)/scan_chains.tsv

.PHONY: own-checks-b1

own-checks-b1:
	$(MAKE) --no-print-directory FLOW_VARIANT=b1 synth gds
	$(MAKE) --no-print-directory $(B1_CHECK_VARS) check-vt-final check-clocks-final scan-sim xcheck xcheck-final eco-paths

# Worst setup and hold path through each net of the change, at the slow and the fast corner
ECO_PATHS_DIR = $(or $(realpath build),$(CURDIR)/build)/checks/b1/eco_paths

.PHONY: eco-paths

eco-paths: $(B1_RESULTS)/6_final.def
	mkdir -p $(ECO_PATHS_DIR)
	for corner in SS FF; do \
		libs="$(VIEW_SLOW_LIBS)"; test $$corner = SS || libs="$(VIEW_FAST_LIBS)"; \
		TIMING_LEFS="$(VIEW_LEFS)" TIMING_LIBS="$$libs" TIMING_DEF=$(B1_RESULTS)/6_final.def \
		TIMING_SPEF=$(B1_RESULTS)/6_final.spef TIMING_SDC=$(FUNC_SDC) TIMING_CORNER=$$corner \
		TIMING_NETS="$$(cut -f8 $(B1_RESULTS)/eco_patch.tsv | grep '^eco_b1_' | sort -u | tr '\n' ' ')" \
		$(LAYOUT_EXE) -exit -no_splash scripts/eco_paths.tcl > $(ECO_PATHS_DIR)/$$corner.log 2>&1 \
			|| { tail -20 $(ECO_PATHS_DIR)/$$corner.log; exit 1; }; \
		grep -h "^eco_paths" $(ECO_PATHS_DIR)/$$corner.log; \
	done

# Synthesis of the patched RTL with revision A's operators
# A plain synthesis of the patched RTL builds the able-ray count of u_engine.u_scheduler.loaded_step
# with another adder tree than revision A's, and the sign-off's proof of the final netlist against it
# stops at the solver's limit. Revision A's synthesis is therefore run again to record its operator
# choices, and must give revision A's netlist byte for byte; the patched RTL is then synthesized by them.
ECO_SYNTH_BUILD = $(or $(realpath build),$(CURDIR)/build)/eco/b1/synth
ECO_SYNTH_SDC = flow/constraints/dpt_func.sdc
ECO_SYNTH_THREADS ?= $(NUM_CORES)
ECO_SYNTH_ENV = SDC_FILE=$(ECO_SYNTH_SDC) PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(ECO_SYNTH_THREADS) \
	CLIP_LANES=$(CLIP_LANES)
ECO_CHOICES = $(ECO_SYNTH_BUILD)/a/choices.txt
ECO_SYNTH_LIKE = $(ECO_SYNTH_BUILD)/like/dpt.v

.PHONY: synth-like-b1

synth-like-b1: eco-b1
	$(MAKE) --no-print-directory $(ECO_SYNTH_LIKE)

$(ECO_CHOICES): $(wildcard rtl/*.sv) $(ECO_SYNTH_SDC) $(SYNTH_SCRIPT) tools/synth_choices.tcl $(FLOW_BUILD)/synth/a/dpt.v
	mkdir -p $(@D)
	RTL_FILES="$(abspath $(wildcard rtl/*.sv))" $(ECO_SYNTH_ENV) SYNTH_OPTIONS= $(SYNTH_CHOICES_RUN) $(@D) \
		> $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; false)
	cmp $(@D)/dpt.v $(FLOW_BUILD)/synth/a/dpt.v

$(ECO_SYNTH_LIKE): $(ECO_CHOICES) $(B1_RTL_SOURCES) $(ECO_SYNTH_SDC) $(SYNTH_SCRIPT)
	mkdir -p $(@D)
	RTL_FILES="$(abspath $(B1_RTL_SOURCES))" $(ECO_SYNTH_ENV) SYNTH_OPTIONS="$(call synth_like_options,$<)" \
		$(SYNTH_RUN) $(@D) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; false)
	$(SYNTH_LIKE_SUMMARY) $(@D)/synth.log || true

# Next state of loaded_step alone, in revision B1's final netlist against the plain synthesis of the
# patched RTL
EQUIV_CONE_BUILD = $(or $(realpath build),$(CURDIR)/build)/checks/b1/equiv_cone
EQUIV_CONE_GOLDEN ?= $(FLOW_BUILD)/synth/b1/dpt.v
EQUIV_CONE_CANDIDATE ?= $(B1_RESULTS)/6_final.v
EQUIV_CONE_REGISTERS = u_engine/u_scheduler/loaded_step
EQUIV_CONE_BUDGET_S = 3600

.PHONY: equiv-cone-b1

equiv-cone-b1: $(EQUIV_CONE_GOLDEN) $(EQUIV_CONE_CANDIDATE)
	$(equiv_cone_run)
