# Sign-off configuration of the derivative dpt_4l: revision C at four clip lanes, synthesized from its own
# patched copy and laid out on a portrait outline of its own
include = ["signoff/dpt_4l.limits.toml", "signoff/dpt.modes.toml", "signoff/dpt.common.toml", "signoff/dpt_4l.bumps.toml",
    "signoff/dpt_4l.outline.toml"]
design = "design_4l.json"
name = "dpt_4l"

# -D layout=4l-NAME judges a trial layout of the same netlist from its own folder.
[vars]
layout = "4l"

[files]
synth = "build/flow/synth/4l/dpt.v"
def = "build/flow/results/asap7/dpt/$layout/6_final.def"
gds = "build/flow/results/asap7/dpt/$layout/6_final.gds"

# Against revision C's routed layout. Netlist, outline, cells and wires are all new, so only the ports
# and their order along each edge are held.
[frozen]
start = "build/flow/results/asap7/dpt/c/6_final.def"
keep = ["ports", "pin_order"]
reason = "the derivative is revision C at four clip lanes on its own outline, and keeps every port on its edge in revision C's order for the integration"

# Recorded against revision C's figures; the full rate has no power or area target of its own
[[goal]]
figure = "power_mw"
[[goal]]
figure = "cell_area_um2"
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
