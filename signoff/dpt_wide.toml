# Sign-off configuration of the derivative dpt_wide: revision C's synthesized netlist laid out again on a
# landscape outline of its own
include = ["signoff/dpt.limits.toml", "signoff/dpt.modes.toml", "signoff/dpt.common.toml", "signoff/dpt_wide.bumps.toml",
    "signoff/dpt_wide.outline.toml"]
design = "design_c.json"
name = "dpt_wide"

# -D layout=wide-NAME judges a trial layout of the same netlist from its own folder.
[vars]
layout = "wide"

[files]
synth = "build/flow/synth/c/dpt.v"
def = "build/flow/results/asap7/dpt/$layout/6_final.def"
gds = "build/flow/results/asap7/dpt/$layout/6_final.gds"

# Against revision C's routed layout. The chains are stitched by the derivative's own placement and the
# spare islands fall on its own grid, so the logic is proved by equiv and rtl, and only the ports and
# their order along each edge are held.
[frozen]
start = "build/flow/results/asap7/dpt/c/6_final.def"
keep = ["ports", "pin_order"]
reason = "the derivative lays revision C's netlist out again on its own outline, and keeps every port on its edge in revision C's order for the integration"

# Revision C's targets
[[goal]]
figure = "power_mw"
max = 75
[[goal]]
figure = "cell_area_um2"
max = 11500
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
