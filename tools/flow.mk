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
