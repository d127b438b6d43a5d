# dpt on OpenROAD-flow-scripts, platform asap7

# FLOW_ROOT is the repository; FLOORPLAN_BUILD holds what flow/floorplan.py wrote for this run.
FLOW_SOURCE = $(FLOW_ROOT)/flow

export DESIGN_NAME = dpt
export DESIGN_NICKNAME = dpt
export PLATFORM = asap7

# Libraries and corners
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
MACROS = fakeram_256x128 fakeram7_64x256 fakeregfile_64x64
MACRO_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Synthesis happens before the flow, which takes the netlist as it is.
export SYNTH_NETLIST_FILES = $(FLOW_NETLIST)
# A speed grade names its own functional constraints in FLOW_SDC.
export SDC_FILE = $(or $(FLOW_SDC),$(FLOW_SOURCE)/constraints/dpt_func.sdc)
export DPT_FUNC_SDC = $(SDC_FILE)

# Floorplan
include $(FLOORPLAN_BUILD)/outline.mk
export FOOTPRINT_TCL = $(FLOORPLAN_BUILD)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_BUILD)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_FLOORPLAN_TCL = $(FLOW_SOURCE)/scripts/scan_swap.tcl

# Power grid
export PDN_TCL = $(FLOW_SOURCE)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SOURCE)/scripts/pdn_post.tcl

# Routing layers, also for the placer's congestion estimate
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_SOURCE)/scripts/global_place_post.tcl
export SCAN_STITCH_TCL = $(FLOW_SOURCE)/scripts/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SOURCE)/scripts/detail_place_post.tcl

# Clock tree
# Timing is repaired in the tree's own hook, after the SDC is read again, so that port budgets follow
# the tree.
export PRE_CTS_TCL = $(FLOW_SOURCE)/scripts/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_SOURCE)/scripts/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# SLVT tree buffers: 35 to 40 ps less insertion delay than LVT ones, which leaves room under the plan's
# 300 ps for the tree to be balanced to a tighter skew. CTS_ARGS replaces the flow's own flags, so
# it names the buffers again; the tool's skew bound (CTS_TOOL_ARGS) is set in tools/flow.mk.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL
export CTS_ARGS = -buf_list $(CTS_BUF_LIST) $(CTS_TOOL_ARGS)
# The sign-off reads hold on the input ports up to 6 ps worse than the flow's own analysis, so the
# repair keeps 15 ps.
export HOLD_SLACK_MARGIN = 15

# Routing
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SOURCE)/scripts/global_route_post.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SOURCE)/scripts/detail_route_pre.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_SOURCE)/scripts/detail_route_post.tcl
export POST_FILLCELL_TCL = $(FLOW_SOURCE)/scripts/fillcell_post.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_SOURCE)/scripts/final_report_pre.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_SOURCE)/scripts/final_report_post.tcl
