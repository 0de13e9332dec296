include = ["signoff/exu.limits.toml", "signoff/exu_common.toml"]
design = "design.json"

[files]
synth = "build/synth/exu.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/exu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/exu_shift.sdc"]
