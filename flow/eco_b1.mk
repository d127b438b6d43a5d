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
# revision B's chains, the four-state reset run on the patched RTL and its synthesized netlist, and the
# timing of the paths through the change. The sign-off's equiv and rtl checks prove the final netlist. The routed netlist is not that run's input: there
# scan_out is the last flop of each chain, a data register without reset, which the run counts as an
# unknown control output.
B1_RESULTS = $(FLOW_BUILD)/results/asap7/dpt/b1
B1_CHECK_VARS = FLOW_VARIANT=b1 LAYOUT_DB=$(abspath $(B1_RESULTS)/6_final.odb) \
	LAYOUT_NETLIST=$(or $(realpath build),$(CURDIR)/build)/checks/b1/layout/6_final.v \
	SCAN_CHAINS=$(ECO_BASE_RESULTS)/scan_chains.tsv

.PHONY: own-checks-b1

own-checks-b1:
	$(MAKE) --no-print-directory FLOW_VARIANT=b1 synth gds
	$(MAKE) --no-print-directory $(B1_CHECK_VARS) check-vt-final check-clocks-final scan-sim xcheck eco-paths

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
