# Tools of the flow: gatesyn synthesizes, laypnr runs the OpenROAD-flow-scripts steps
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_RUN = gatesyn $(SYNTH_SCRIPT)
SYNTH_SUMMARY = grep -E "FLOW-04[0-6]"
LAYOUT_EXE = /usr/local/bin/laypnr
FLOW_TOOL_VARS = OPENROAD_EXE=$(LAYOUT_EXE)
FLOW_TOOL_VARS += ROUTE_OVERFLOW_TCL=$(CURDIR)/tools/route_overflow.tcl
# Tree skew bound of the place-and-route tool, reserve for routing included (run a3 in runs/)
export CTS_TOOL_ARGS = -max_skew 15
# Synthesis of the speed grade dpt_1g2 searches longer. At the grade's period gatesyn's default effort
# put the scan netlist at 56.03% of revision B's free area, over its 56% ceiling. -effort high gave
# 55.74% and +7.5 ps of setup at global route, -effort max 55.70% and +18.6 ps (run record "Speed grade dpt_1g2").
GRADE_SYNTH_OPTIONS = -effort max
# The ECO stage of revision B1 keeps its touched nets below M6 with the layout tool's per-net layer range.
ECO_ROUTE_VARS = ECO_ROUTE_TCL=$(CURDIR)/tools/eco_route.tcl
# Revision C's synthesis searches longer too, so that its area is held at least as tightly as revision A's:
# -effort high gave 17,094.4 um2 against 17,179.9 at the default effort and revision A's 17,161.3
# (macros included), and -effort max the same netlist (run record "Revision C").
REVISION_C_SYNTH_OPTIONS = -effort high
# Synthesis that also writes the record of its operator choices, and the option that builds a later
# synthesis by such a record
SYNTH_CHOICES_RUN = gatesyn tools/synth_choices.tcl
synth_like_options = -like $(1)
SYNTH_LIKE_SUMMARY = grep -E "FLOW-04[0-6]|FLOW-063"
# Revision C's hold repair keeps only the margin that its flow asks for, without the layout tool's own
# padding of ends that meet it narrowly: before the tree's repair, at global route and in the hold ECO.
HOLD_REPAIR_VARS = HOLD_REPAIR_TCL=$(CURDIR)/tools/hold_repair.tcl PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/tools/hold_repair.tcl
# Revision C's tree fills its sink clusters to 30 registers at most. Left to itself the tree builder made 603
# leaf clusters of up to 56 registers, and the routed tree had 30.5 ps of skew at SS against the plan's 30;
# at 30 the skew was 21.5 ps and the insertion delay 269.0 ps (run record "Revision C").
REVISION_C_CTS_TOOL_ARGS = $(CTS_TOOL_ARGS) -sink_clustering_size 30
# The derivative dpt_wide also bounds each sink cluster to 20 um across. On its landscape die revision C's
# setting left the routed tree's west half about 16 ps later than its east half, 32.4 ps of skew at SS
# against the plan's 30; a bound of 30 um gave 30.8 ps, with the clock nets' non-default rule on every
# level 30.8 ps, and 20 um gave 22.9 ps at 264.9 ps of insertion (run record "Derivative dpt_wide").
WIDE_CTS_TOOL_ARGS = $(REVISION_C_CTS_TOOL_ARGS) -sink_clustering_max_diameter 20
