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
# The spare plan of the speed grade. Each lane's decision gates take the
# threshold voltage that its budget at 1017.25 ps needs (the derivation in
# the specification): LVT in lane 0 and SLVT in lanes 1 to 3. The lanes'
# bits stand in columns of up to 34 um along the core's edges here, which
# a group that keeps each function together cannot reach from every gate,
# so each function is spread over the whole group.
set eco_region {}
set spare_pitch 2.0
set spare_tie_fanout 24
set rounding_spare_pull 0.25
set spare_interleave 1
set lane_vt {0 L 1 SL 2 SL 3 SL}
set decision_spares {NAND2x2 21 NOR2x2 12 OA21x2 6 AO21x2 3 INVx2 3}
set lane_spares {
  XOR2x2_ASAP7_75t_R 2 AND2x2_ASAP7_75t_R 1 OR2x2_ASAP7_75t_R 1 SDFHx1_ASAP7_75t_R 2
}
set select_spares {
  NAND2x2_ASAP7_75t_R 2 NOR2x2_ASAP7_75t_R 2 INVx2_ASAP7_75t_R 2 XOR2x2_ASAP7_75t_R 1
  AO21x2_ASAP7_75t_R 1 OA21x2_ASAP7_75t_R 1 SDFHx1_ASAP7_75t_R 1
}
set spare_groups {}
dict for {lane vt} $lane_vt {
  set kinds {}
  foreach {function count} $decision_spares {
    lappend kinds ${function}_ASAP7_75t_$vt $count
  }
  lappend spare_groups lane$lane [list rounding $lane] [concat $kinds $lane_spares]
}
lappend spare_groups mac_operands {u_mac_slot.opa* u_mac_slot.opb*} $select_spares
lappend spare_groups sb_operands {u_sb_slot.opa* u_sb_slot.opb*} $select_spares
lappend spare_groups regport {u_regport.*} $select_spares
