# Layout settings of the compact derivative

# Floorplan
# The outline and its reasons are derived in the specification, in
# "Floorplan of the compact derivative". The core of 153.792 x 74.52 um
# (138 rows) gives a die of 158.112 x 78.84 um, 12,466 um2 at 2.01 to 1,
# which the synthesized cells and macros fill to 59.3% at the start. The
# five macro pairs then fit the core's width only with 9 um channels.
set core_size {153.792 74.52}
set macro_channel 9.0

# Placement
# The cells fill about 64% of the room outside the macros and their halos
# at placement, so the density limit stands a little above that.
set place_density 0.70

# Spares
# The spare plan of the speed grade, with each lane's group in RVT: at
# 1017.25 ps the decision has about 110 ps more than at 904.22 ps, which
# covers the RVT gates' 106 ps and their wires, and RVT leaks least.
set eco_region {}
set spare_pitch 2.0
set spare_tie_fanout 24
set rounding_spare_pull 0.25
set lane_spares {
  NAND2x2_ASAP7_75t_R 21 NOR2x2_ASAP7_75t_R 12 OA21x2_ASAP7_75t_R 6 AO21x2_ASAP7_75t_R 3
  INVx2_ASAP7_75t_R 3 XOR2x2_ASAP7_75t_R 2 AND2x2_ASAP7_75t_R 1 OR2x2_ASAP7_75t_R 1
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
