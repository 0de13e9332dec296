# Layout settings of the 1105.92 MHz grade

# Floorplan
# The grade keeps the base's outline, so that it takes the same place in the parent.
set core_size {164.43 82.62}

# Spares
# Each lane's group is sized and placed for the pending convergent rounding
# (the spare plan in the specification). Its gates are SLVT, because the
# decision must fit 109 to 164 ps at SS after four levels and a wire of 20 to
# 28 um to the read load. The groups at the operand selects and the register
# port keep a general mix.
set eco_region {}
set spare_pitch 2.0
set spare_tie_fanout 24
set rounding_spare_pull 0.25
set lane_spares {
  NAND2x2_ASAP7_75t_SL 21 NOR2x2_ASAP7_75t_SL 12 OA21x2_ASAP7_75t_SL 6 AO21x2_ASAP7_75t_SL 3
  INVx2_ASAP7_75t_SL 3 XOR2x2_ASAP7_75t_R 2 AND2x2_ASAP7_75t_R 1 OR2x2_ASAP7_75t_R 1
  SDFHx1_ASAP7_75t_R 2
}
set select_spares {
  NAND2x2_ASAP7_75t_R 2 NOR2x2_ASAP7_75t_R 2 INVx2_ASAP7_75t_R 2 XOR2x2_ASAP7_75t_R 1
  AO21x2_ASAP7_75t_R 1 OA21x2_ASAP7_75t_R 1 SDFHx1_ASAP7_75t_R 1
}
set spare_groups {}
foreach lane {0 1 2 3} {
  lappend spare_groups lane$lane [list rounding $lane] $lane_spares
}
lappend spare_groups mac_operands {u_mac_slot.opa* u_mac_slot.opb*} $select_spares
lappend spare_groups sb_operands {u_sb_slot.opa* u_sb_slot.opb*} $select_spares
lappend spare_groups regport {u_regport.*} $select_spares

# Rounding budget
# Wired into a layout repaired without a budget, the decision and its wires
# took 76 to 100 ps from the rounding paths at SS, and one lane missed
# (runs/grade_eco.rst, release 1.5). Setup repair after the tree and after
# global routing therefore holds the paths through the read loads of the
# half bits 125 ps below the period: the largest loss and 25 ps for the
# spread of the wires between layouts. Placement runs without it, since
# timing-driven placement then drew the read loads up to 42 um from their
# bits, out of the spares' reach.
set rounding_budget 125

# Repair margins
# The register-port counters, the MAC write-back through the bypass and the
# adder into the MAC operands lead at sign-off (+23 ps at SS on the second
# run), so repair after routing keeps 25 ps in hand there, which puts
# faster cells on those paths alone. Detailed routing took up to 5 ps of
# the hold margin, and a parent's flat timing reads hold inside a block 4
# to 6 ps worse, so repair keeps 12 ps of hold.
set route_setup_margin 25
set route_hold_margin 12
