# Modes of level dpt at 1.06 GHz, for revisions A and B

[[mode]]
name = "func"
sdc = ["flow/constraints/dpt_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/dpt_shift.sdc"]
