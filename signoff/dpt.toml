# Sign-off configuration of level dpt, revision A
include = ["signoff/dpt.limits.toml", "signoff/dpt.modes.toml", "signoff/dpt.common.toml", "signoff/dpt.bumps.toml"]
design = "design.json"
name = "dpt-$revision"

[vars]
revision = "a"

[files]
synth = "build/flow/results/asap7/dpt/$revision/1_2_yosys.v"
def = "build/flow/results/asap7/dpt/$revision/6_final.def"
gds = "build/flow/results/asap7/dpt/$revision/6_final.gds"
