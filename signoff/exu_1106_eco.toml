include = ["signoff/exu_1106.limits.toml", "signoff/exu_common.toml"]
name = "exu_1106_eco"
design = "grade/design_eco.json"

[files]
synth = "build/exu_1106/eco/synth/exu.v"
def = "build/exu_1106/eco/flow/final.def"
gds = "build/exu_1106/eco/flow/final.gds"

# The grade's ECO revision is a change in metal on the grade's routed layout
[frozen]
start = "build/exu_1106/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
reason = "The convergent-rounding revision of the 1105.92 MHz grade reuses the grade's base layers: every cell, fill and taps included, keeps its master, place and orientation, and the rounding decision of each lane is built from the spare gates that the grade placed for it. Only the nets that gained or lost a pin are routed again, on M2 to M6 with every other wire held, so V6 and the layers above keep their wires and vias."

# No cell added, removed, resized or moved
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/exu_1106_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/exu_1106_shift.sdc"]
