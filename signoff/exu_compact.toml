include = ["signoff/exu_compact.limits.toml", "signoff/exu_common.toml"]
name = "exu_compact"
design = "design.json"

[files]
synth = "build/synth/exu.v"
def = "build/exu_compact/flow/final.def"
gds = "build/exu_compact/flow/final.gds"

# The derivative keeps the base's ports and pin order in a smaller outline
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pin_order"]
reason = "The compact derivative has the ports of the released base in the same order on each edge, so that a parent connects it as it does the base; its outline, pin positions, placement and clock tree are new"

[[mode]]
name = "func"
sdc = ["constraints/exu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/exu_shift.sdc"]
