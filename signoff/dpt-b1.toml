# Sign-off configuration of revision B1: revision B's routed layout changed in metal only, for register
# map version 2 and the LEAF_HOLD bit of CONTROL
include = ["signoff/dpt.limits.toml", "signoff/dpt.modes.toml", "signoff/dpt.common.toml", "signoff/dpt-b.bumps.toml",
    "signoff/dpt-b.outline.toml"]
design = "design_b1.json"
name = "dpt-b1"

# The synthesis of the changed RTL against which the changed layout's netlist is proved. It builds every
# operator as revision A's synthesis did (make synth-like-b1), since the final netlist comes from that one:
# against a plain synthesis the proof of one register's adder tree stopped at the solver's limit.
[files]
synth = "build/eco/b1/synth/like/dpt.v"
def = "build/flow/results/asap7/dpt/b1/6_final.def"
gds = "build/flow/results/asap7/dpt/b1/6_final.gds"

# Against revision B's routed layout: the same cells in the same places, fill included, and no wire or
# via changed on M6 to M9, so that only the masks of M1 to M5 and their vias are made again.
[frozen]
start = "build/flow/results/asap7/dpt/b/6_final.def"
keep = ["base_layers", "ports", "pins", "outline"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]
reason = "revision B1 is revision B's base with its spare cells wired in metal for register map version 2"

# A metal-only change: no cell added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 0
[[goal]]
figure = "cells_removed"
max = 0
[[goal]]
figure = "cells_moved"
max = 0
[[goal]]
figure = "cells_resized"
max = 0
