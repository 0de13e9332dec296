# Power grid of exu

source [file dirname [info script]]/common.tcl
open_stage 2_floorplan 0

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and the straps of both meshes
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
foreach {layer width spacing pitch offset} [concat $lower_straps $bridge_straps $upper_straps] {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch \
    -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Upper mesh. The default via arrays between M6 and M7 and between M8 and M9
# break the deck's cut spacing, so their pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# Strap each macro on M5 at half the core's pitch, centred on the macro, and
# join those straps to the macros' M4 supply stripes and to the M6 mesh.
# The macros draw far more current per area than the logic, and the denser
# straps keep the drop inside them near that of the logic.
define_pdn_grid -name macros -macro -cells $macro_name -voltage_domains CORE \
  -halo [concat $macro_halo $macro_halo]
lassign $macro_straps layer width spacing pitch offset
add_pdn_stripe -grid macros -layer $layer -width $width -spacing $spacing -pitch $pitch \
  -offset $offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Check the grid
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 3_pdn
