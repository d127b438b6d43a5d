# Sign-off configuration of level dpt, revision B: revision A's netlist on the shorter outline
include = ["signoff/dpt.limits.toml", "signoff/dpt.modes.toml", "signoff/dpt.common.toml", "signoff/dpt-b.bumps.toml",
    "signoff/dpt-b.outline.toml"]
design = "design.json"
name = "dpt-b"

[files]
synth = "build/flow/results/asap7/dpt/a/1_2_yosys.v"
def = "build/flow/results/asap7/dpt/b/6_final.def"
gds = "build/flow/results/asap7/dpt/b/6_final.gds"

# Against revision A's placed layout, whose netlist has the scan chains and the placement repair.
# Revision A's repair after the clock tree rebuilt 784 logic cones, which a new placement cannot
# repeat, so the comparison starts before that step. The logic may differ only in sizes and buffers,
# and the ports not at all. Each pin keeps its edge and its place along it, while the pin shapes and
# the outline move with the north strip. The spare cells are revision B's own: islands of gates and plain
# flops with their inputs tied and outputs open, placed with the power grid for later metal-only changes.
[frozen]
start = "build/flow/results/asap7/dpt/a/3_place.def"
keep = ["logic", "ports", "pin_order"]
except = ["spare_*"]
reason = "revision B is revision A's netlist placed, buffered and routed again on a shorter outline, with spare cells that drive nothing"
