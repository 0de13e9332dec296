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
layers = ["V7", "M8", "V8", "M9"]
reason = "The convergent-rounding revision of the 1105.92 MHz grade is to reuse the grade's base layers, with every cell, fill and taps included, keeping its master, place and orientation and the rounding logic made from spare gates in metal. The spares cannot build it (the decisions need 120 input joins, the spare gates give 99), so new cells stand where no spare lies within 6 um, and base_layers and the cell goal stay pending. The changed nets, and the nets whose M1 or M2 wiring crosses a new cell, are routed again with every other wire held, so the power grid above M7 keeps its wires and vias."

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
