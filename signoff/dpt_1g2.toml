# Sign-off configuration of the speed grade dpt_1g2: the RTL of revisions A and B, synthesized and laid
# out again at a 0.833 ns core clock, on revision B's outline with revision B's pins
include = ["signoff/dpt_1g2.limits.toml", "signoff/dpt.common.toml", "signoff/dpt-b.bumps.toml"]
design = "design_1g2.json"
name = "dpt_1g2$tag"

# The layout judged. -D layout=b -D tag=-gap times revision B's routed layout against the grade's
# limits under another name, so that its figures are never recorded as the grade's.
[vars]
layout = "1g2"
tag = ""

# The functional mode at the grade's clock; scan shift as for dpt
[[mode]]
name = "func"
sdc = ["flow/constraints/dpt_1g2_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/dpt_shift.sdc"]

[files]
synth = "build/flow/results/asap7/dpt/$layout/1_2_yosys.v"
def = "build/flow/results/asap7/dpt/$layout/6_final.def"
gds = "build/flow/results/asap7/dpt/$layout/6_final.gds"

# Against revision B's routed layout: the grade is a drop-in for revision B, so its ports, every pin's
# shape and place, and the die and core stay as revision B has them. Its netlist, macros and cells are
# its own.
[frozen]
start = "build/flow/results/asap7/dpt/b/6_final.def"
keep = ["ports", "pins", "outline"]
reason = "the speed grade is a drop-in for revision B, on revision B's outline with revision B's pins"
