# Floorplan of exu

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/netlist.tcl
open_stage 1_setup 0
set block [ord::get_db_block]

# Size the core from the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set site NULL
foreach library [[ord::get_db] getLibs] {
  if {[$library findSite $site_name] ne "NULL"} {
    set site [$library findSite $site_name]
  }
}
set row_height [dbu_to_um [$site getHeight]]
set site_width [dbu_to_um [$site getWidth]]
if {[llength $core_size] == 2} {
  # A grade that takes the place of a released layout keeps its core
  lassign $core_size core_width core_height
} else {
  set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
  set core_height [expr {ceil(sqrt($core_area / $core_aspect) / (2 * $row_height)) * 2 * $row_height}]
  set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $tracks_file
set_layers

# Find the macros by name, one even and one odd copy for each read port
set macros [dict create]
foreach inst [macro_instances] {
  if {![regexp {u_ram_([a-z0-9]+)_(even|odd)} [$inst getName] -> port bank]} {
    fail "macro [$inst getName] is not a register-file copy"
  }
  dict set macros $port $bank $inst
}
foreach port $macro_pairs {
  foreach bank {even odd} {
    if {![dict exists $macros $port $bank]} {
      fail "no macro for read port $port, $bank bank"
    }
  }
}
if {[llength [macro_instances]] != 2 * [llength $macro_pairs]} {
  fail "[llength [macro_instances]] macros, expected [expr {2 * [llength $macro_pairs]}]"
}

# Place the pairs along the south edge, west to east in read-port order.
# Pins are on the west edge in R0, so the even copy is mirrored (MY) to
# face the odd copy across the channel. X is kept on a 0.432 um grid, the
# common pitch of the sites and the M5 tracks.
set macro_master [[ord::get_db] findMaster $macro_name]
set macro_width [dbu_to_um [$macro_master getWidth]]
set macro_height [dbu_to_um [$macro_master getHeight]]
set pair_width [expr {2 * $macro_width + $macro_channel}]
set pair_count [llength $macro_pairs]
set pair_gap [expr {($core_width - $pair_count * $pair_width) / ($pair_count + 1)}]
if {$pair_gap < 2 * [lindex $macro_halo 0] + 2.0} {
  fail "the core is too narrow for the macro row"
}
set grid 0.432
set macro_y $core_margin
set mouths {}
foreach port $macro_pairs index [lsearch -all $macro_pairs *] {
  set even_x [expr {round(($core_margin + $pair_gap + $index * ($pair_width + $pair_gap)) / $grid) * $grid}]
  set odd_x [expr {round(($even_x + $macro_width + $macro_channel) / $grid) * $grid}]
  place_macro -macro_name [[dict get $macros $port even] getName] \
    -location [list $even_x $macro_y] -orientation MY
  place_macro -macro_name [[dict get $macros $port odd] getName] \
    -location [list $odd_x $macro_y] -orientation R0
  lappend mouths [expr {$even_x + $macro_width}] $odd_x
}

# Keep rows and cells a halo away from each macro
lassign $macro_halo halo_x halo_y
foreach inst [macro_instances] {
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst [um $halo_x] [um $halo_y] [um $halo_x] [um $halo_y]
}
check_macros

# Keep the placer out of each channel mouth so the pins' wires can leave north
set macro_top [expr {$macro_y + $macro_height}]
foreach {x0 x1} $mouths {
  create_blockage -region [list $x0 $macro_top $x1 [expr {$macro_top + $mouth_depth}]] -soft
}

# Leave room above the macro row for the rounding ECO
if {[llength $eco_region] == 4} {
  lassign $eco_region west east south north
  set eco_box [list \
    [expr {$core_margin + $west * $core_width}] [expr {$macro_top + $halo_y + $south * $core_height}] \
    [expr {$core_margin + $east * $core_width}] [expr {$macro_top + $halo_y + $north * $core_height}]]
  create_blockage -region $eco_box -max_density $eco_max_density
  puts "rounding ECO area [format {%.2f %.2f %.2f %.2f} {*}$eco_box] at $eco_max_density% density"
}

# Insert taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo_x -halo_width_y $halo_y

# Place the pins of one edge evenly, in the order of its groups
proc place_edge_pins {edge layer groups} {
  global pin_corner_keepout
  set die [[ord::get_db_block] getDieArea]
  set names [edge_pin_order $groups]
  if {$edge eq "north"} {
    set start [expr {[dbu_to_um [$die xMin]] + $pin_corner_keepout}]
    set length [expr {[dbu_to_um [box_width $die]] - 2 * $pin_corner_keepout}]
  } else {
    set start [expr {[dbu_to_um [$die yMin]] + $pin_corner_keepout}]
    set length [expr {[dbu_to_um [box_height $die]] - 2 * $pin_corner_keepout}]
  }
  set step [expr {$length / [llength $names]}]
  foreach name $names index [lsearch -all $names *] {
    set along [expr {$start + ($index + 0.5) * $step}]
    if {$edge eq "north"} {
      set location [list $along [dbu_to_um [$die yMax]]]
    } else {
      set location [list [dbu_to_um [$die xMin]] $along]
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
  }
  puts "[llength $names] pins on the $edge edge on $layer"
}

place_edge_pins north $north_pin_layer $north_pin_groups
place_edge_pins west $west_pin_layer $west_pin_groups
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    fail "port [$bterm getName] has no pin"
  }
}

save_stage 2_floorplan
