# Placement of exu

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/netlist.tcl
open_stage 4_scan
set block [ord::get_db_block]
check_constraints_cover

# Surround the placed centre of each group's registers with its spares.
# Gate inputs are tied low and the gates kept; spare flops take the clock
# and stay free, because the tree builder stops on a kept sink.
proc place_spare_groups {groups} {
  global spare_tie_cell spare_pitch spare_tie_fanout spare_interleave
  set block [ord::get_db_block]
  set tie_master [[ord::get_db] findMaster $spare_tie_cell]
  set clock_net [[$block findBTerm core_clk] getNet]
  set total 0
  foreach {group anchors kinds} $groups {
    if {[lindex $anchors 0] eq "rounding"} {
      lassign [rounding_spare_centre [lindex $anchors 1]] centre_x centre_y
    } else {
      set cells [get_cells -quiet $anchors]
      if {[llength $cells] == 0} {
        fail "spare group $group: no cells match $anchors"
      }
      set sum_x 0.0
      set sum_y 0.0
      foreach cell $cells {
        lassign [[sta::sta_to_db_inst $cell] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set centre_x [expr {$sum_x / [llength $cells]}]
      set centre_y [expr {$sum_y / [llength $cells]}]
    }

    # Create the cells and tie their inputs, a tie cell for each few pins
    set spares {}
    set tie_pins $spare_tie_fanout
    set ties 0
    foreach {master_name count} $kinds {
      set master [[ord::get_db] findMaster $master_name]
      if {$master eq "NULL"} {
        fail "spare group $group: no cell $master_name"
      }
      for {set index 0} {$index < $count} {incr index} {
        set spare [odb::dbInst_create $block $master spare_${group}_${master_name}_$index]
        foreach iterm [$spare getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          if {[$iterm isClocked]} {
            $iterm connect $clock_net
            continue
          }
          if {$tie_pins == $spare_tie_fanout} {
            set tie [odb::dbInst_create $block $tie_master spare_tie_${group}_$ties]
            set tie_net [odb::dbNet_create $block spare_low_${group}_$ties]
            [$tie findITerm L] connect $tie_net
            lappend spares $tie
            incr ties
            set tie_pins 0
          }
          $iterm connect $tie_net
          incr tie_pins
        }
        lappend spares $spare
      }
    }

    # Spread each function evenly over the grid, where asked, so that every
    # part of the group holds each function
    if {[info exists spare_interleave] && $spare_interleave} {
      set counts {}
      foreach spare $spares {
        dict incr counts [[$spare getMaster] getName]
      }
      set seen {}
      set keyed {}
      foreach spare $spares {
        set master [[$spare getMaster] getName]
        dict incr seen $master
        lappend keyed [list [expr {([dict get $seen $master] - 0.5) / [dict get $counts $master]}] $spare]
      }
      set spares [lmap entry [lsort -real -index 0 $keyed] {lindex $entry 1}]
    }

    # Lay them out on a square grid around the centre
    set columns [expr {int(ceil(sqrt([llength $spares])))}]
    set pitch [um $spare_pitch]
    foreach spare $spares index [lsearch -all $spares *] {
      set x [expr {$centre_x + (($index % $columns) - ($columns - 1) / 2.0) * $pitch}]
      set y [expr {$centre_y + (($index / $columns) - ($columns - 1) / 2.0) * $pitch}]
      $spare setLocation [expr {round($x)}] [expr {round($y)}]
      $spare setPlacementStatus PLACED
      if {![string match SDF* [[$spare getMaster] getName]]} {
        $spare setDoNotTouch 1
      }
    }
    incr total [llength $spares]
    puts [format "spares %-14s %3d cells and ties around (%.1f, %.1f) um" $group [llength $spares] \
      [dbu_to_um $centre_x] [dbu_to_um $centre_y]]
  }
  global_connect
  foreach net [$block getNets] {
    if {[string match spare_low_* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  puts "$total spare and tie cells in [expr {[llength $groups] / 3}] groups"
}

# Place a lane's planned spares between the rounding decision's inputs and
# its outputs: the 32 low accumulator bits, pulled toward the read path
# loads of their half bit by rounding_spare_pull of the distance.
proc rounding_spare_centre {lane} {
  global rounding_spare_pull
  set bits_x 0.0
  set bits_y 0.0
  set loads_x 0.0
  set loads_y 0.0
  foreach set {0 1} {
    for {set bit 0} {$bit < 16} {incr bit} {
      lassign [[instance "u_mac_slot.g_lane\[$lane\].u_lane.accumulator$set\[$bit\]\$_SDFF_PP0_"] getLocation] x y
      set bits_x [expr {$bits_x + $x / 32.0}]
      set bits_y [expr {$bits_y + $y / 32.0}]
    }
    lassign [[[lindex [read_load $lane $set 14] 0] getInst] getLocation] x y
    set loads_x [expr {$loads_x + $x / 2.0}]
    set loads_y [expr {$loads_y + $y / 2.0}]
  }
  set x [expr {$bits_x + $rounding_spare_pull * ($loads_x - $bits_x)}]
  set y [expr {$bits_y + $rounding_spare_pull * ($loads_y - $bits_y)}]
  puts [format "spares lane %d: bits at (%.1f, %.1f) um, read loads at (%.1f, %.1f) um, group at (%.1f, %.1f) um" \
    $lane [dbu_to_um $bits_x] [dbu_to_um $bits_y] [dbu_to_um $loads_x] [dbu_to_um $loads_y] [dbu_to_um $x] [dbu_to_um $y]]
  return [list $x $y]
}

# Give every constant input its own tie cell beside it. The macros' write
# masks are held high on 640 pins, which one tie cell could reach only
# through a tree of buffers.
repair_tie_fanout -separation $tie_separation

# Place for timing. The scan output buffers and the scan enable's net are
# held, or timing-driven placement would take out the buffers as it does
# the synthesis buffers, and buffer the enable before its tree is built.
set scan_outputs [get_cells scan_out_buffer_*]
set port_net [[$block findBTerm $scan_enable_port] getNet]
set_dont_touch $scan_outputs
$port_net setDoNotTouch 1
global_placement -timing_driven -density $place_density
unset_dont_touch $scan_outputs
$port_net setDoNotTouch 0

# Drive the scan enables of the flops and clock gates through one buffer
# for each tile, placed at its centre, and one for each column of tiles
set core [$block getCoreArea]
set tile [um $scan_enable_tile]
set tiles [dict create]
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SE"} {
    lassign [[$iterm getInst] getLocation] x y
    dict lappend tiles [list [expr {($x - [$core xMin]) / $tile}] [expr {($y - [$core yMin]) / $tile}]] $iterm
  }
}
set master [[ord::get_db] findMaster $scan_enable_buffer]
set columns [dict create]
set pins 0
dict for {key members} $tiles {
  lassign $key column row
  if {![dict exists $columns $column]} {
    set root [odb::dbInst_create $block $master scan_enable_column_$column]
    set root_net [odb::dbNet_create $block scan_enable_column_net_$column]
    [$root findITerm A] connect $port_net
    [$root findITerm Y] connect $root_net
    $root setLocation [expr {[$core xMin] + $column * $tile + $tile / 2}] \
      [expr {([$core yMin] + [$core yMax]) / 2}]
    $root setPlacementStatus PLACED
    dict set columns $column $root_net
  }
  set leaf [odb::dbInst_create $block $master scan_enable_tile_${column}_$row]
  set leaf_net [odb::dbNet_create $block scan_enable_tile_net_${column}_$row]
  [$leaf findITerm A] connect [dict get $columns $column]
  [$leaf findITerm Y] connect $leaf_net
  $leaf setLocation [expr {[$core xMin] + $column * $tile + $tile / 2}] \
    [expr {[$core yMin] + $row * $tile + $tile / 2}]
  $leaf setPlacementStatus PLACED
  foreach iterm $members {
    $iterm disconnect
    $iterm connect $leaf_net
    incr pins
  }
}
global_connect
puts "scan enable: [dict size $columns] column and [dict size $tiles] tile buffers to $pins pins"

if {[llength $eco_region] == 4} {
  # Take out the rounding ECO area's density limit, which the legalizer
  # would read as a blockage over the taps
  set eco_box {}
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
      set box [$blockage getBBox]
      set eco_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      odb::dbBlockage_destroy $blockage
    }
  }
  if {$eco_box eq ""} {
    fail "no rounding ECO area in the floorplan"
  }
  lassign $eco_box eco_x0 eco_y0 eco_x1 eco_y1
  set eco_cells 0.0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isCore] && [box_inside $box $eco_x0 $eco_y0 $eco_x1 $eco_y1]} {
      set eco_cells [expr {$eco_cells + double([box_width $box]) * [box_height $box]}]
    }
  }
  puts [format "rounding ECO area at %.0f%% density" \
    [expr {100 * $eco_cells / (double($eco_x1 - $eco_x0) * ($eco_y1 - $eco_y0))}]]

  # Add spares, inputs tied low, spread over the rounding ECO area
  set spares {}
  dict for {master_name count} $spare_cells {
    set master [[ord::get_db] findMaster $master_name]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $spare_tie_cell] spare_tie_$master_name]
    set tie_net [odb::dbNet_create $block spare_low_$master_name]
    [$tie findITerm L] connect $tie_net
    lappend spares $tie
    for {set index 0} {$index < $count} {incr index} {
      set spare [odb::dbInst_create $block $master spare_${master_name}_$index]
      foreach iterm [$spare getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      lappend spares $spare
    }
  }
  set columns [expr {int(ceil(sqrt([llength $spares] * ($eco_x1 - $eco_x0) / double($eco_y1 - $eco_y0))))}]
  set rows [expr {int(ceil([llength $spares] / double($columns)))}]
  foreach spare $spares index [lsearch -all $spares *] {
    set x [expr {$eco_x0 + (($index % $columns) + 0.5) * ($eco_x1 - $eco_x0) / $columns}]
    set y [expr {$eco_y0 + (($index / $columns) + 0.5) * ($eco_y1 - $eco_y0) / $rows}]
    $spare setLocation [expr {round($x)}] [expr {round($y)}]
    $spare setPlacementStatus PLACED
  }
  global_connect
  set_dont_touch [get_cells spare_*]
  set_dont_touch [get_nets spare_low_*]
  puts "[llength $spares] spare and tie cells in the rounding ECO area"
} else {
  foreach {group anchors kinds} $spare_groups {
    if {[lindex $anchors 0] eq "rounding"} {
      source [file dirname [info script]]/eco_common.tcl
      break
    }
  }
  place_spare_groups $spare_groups
}

# Put a buffer on every port that switches, and repair slew, capacitance
# and fanout, then legalize. The scan enable's case analysis is lifted for
# the repair, because a constant net shows no slew and its tree would be
# left unrepaired.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
estimate_parasitics -placement
unset_case_analysis [get_ports $scan_enable_port]
repair_design
read_constraints [lindex $sdc_files 0]
detailed_placement
check_placement

# Check the placed design
check_macros
check_supplies
estimate_parasitics -placement
check_constraints_cover
save_stage 5_place
file copy -force $result_dir/5_place.def $result_dir/placed.def
write_verilog $result_dir/placed.v

# Report timing at the slow corner and hold at the fast one
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -corner slow -group_path_count 10 -format end \
  > $report_dir/place_endpoints.rpt
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3 -sort_by_slack \
  -group_path_count 3 > $report_dir/place_paths.rpt
report_checks -path_delay min -corner fast -digits 3 > $report_dir/place_hold.rpt
report_design_area

# Estimate congestion
global_route -allow_congestion -congestion_report_file $report_dir/place_congestion.rpt

# Check the scan-shift constraints against the placed netlist
foreach file [lrange $sdc_files 1 end] {
  read_constraints $file
  check_constraints_cover
}
