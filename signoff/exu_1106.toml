include = ["signoff/exu_1106.limits.toml", "signoff/exu_common.toml"]
name = "exu_1106"
design = "grade/design.json"

[files]
synth = "build/exu_1106/synth/exu.v"
def = "build/exu_1106/flow/final.def"
gds = "build/exu_1106/flow/final.gds"

# The grade drops into the footprint of the 983.04 MHz base
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "The 1105.92 MHz grade keeps the ports, pin shapes, pin order and outline of the released base, so that it takes the same place in the parent floorplan; its placement and clock tree are built anew for the shorter period"

[[mode]]
name = "func"
sdc = ["constraints/exu_1106_func.sdc"]

# Scan shift runs at 100 MHz in every grade; the grade bounds its crossings and resets to its own core_clk period
[[mode]]
name = "shift"
sdc = ["constraints/exu_1106_shift.sdc"]
