# Sign-off configuration of revision C: register map version 2 and gated SRAM clocks, laid out again on
# revision B's outline and pins
include = ["signoff/dpt.limits.toml", "signoff/dpt.modes.toml", "signoff/dpt.common.toml", "signoff/dpt-b.bumps.toml",
    "signoff/dpt-b.outline.toml"]
design = "design_c.json"
name = "dpt-c"

# -D layout=c-NAME judges a trial layout of the same netlist from its own folder.
[vars]
layout = "c"

[files]
synth = "build/flow/synth/c/dpt.v"
def = "build/flow/results/asap7/dpt/$layout/6_final.def"
gds = "build/flow/results/asap7/dpt/$layout/6_final.gds"

# Against revision B's routed layout, for which revision C is a drop-in. Cells, wires and macros are all
# made again, so only the ports, their pin shapes and the outline are held.
[frozen]
start = "build/flow/results/asap7/dpt/b/6_final.def"
keep = ["ports", "pins", "outline"]
reason = "revision C makes every mask again, and keeps revision B's ports, pin shapes and outline for the integration"

# Power and area recovered from revision B (91.7 mW and 11,859.8 um2 in release 1.2)
[[goal]]
figure = "power_mw"
max = 75
[[goal]]
figure = "cell_area_um2"
max = 11500
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
