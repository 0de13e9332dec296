include = ["signoff/exu.limits.toml", "signoff/exu_common.toml"]
name = "exu_eco"
design = "eco/design.json"

[files]
synth = "build/eco/synth/exu.v"
def = "build/eco/flow/final.def"
gds = "build/eco/flow/final.gds"

# The ECO starts from the base's signed-off layout
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "The rounding change adds its cells, sizes them, and gives cells on its nets another threshold voltage in the same footprint, so no placed cell moves. Fill cells around the new cells are placed again. Ports, pins, pin order, outline, placement and the clock tree are kept without exception."

# At most 1% of the base's 36,606 placed instances, fill and taps left out, added or moved
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved"
max = 366

[[mode]]
name = "func"
sdc = ["constraints/exu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/exu_shift.sdc"]
