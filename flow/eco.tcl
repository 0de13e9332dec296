# Convergent-rounding ECO of exu

source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
set start_db [setting_from_env FLOW_ECO_START build/flow/final.odb]
set patch_file [setting_from_env FLOW_ECO_PATCH build/eco/patch/exu_round_eco.v]
set base_spef [setting_from_env FLOW_ECO_SPEF build/flow/final.spef]

# Open the signed-off base
read_libraries
read_db $start_db
set_wire_values
set_opt_config -keep_port_buffers 1
set_layers
read_constraints [lindex $sdc_files 0]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set base_count [llength [$block getInsts]]
puts "eco: started from $start_db with $base_count instances"

source [file dirname [info script]]/eco_common.tcl

# Find each lane's read multiplexer of the half bit, and time the rounding
# paths before the change on placement estimates
lassign [read_patch $patch_file] patch_ports patch_cells
puts "eco: patch of [llength $patch_cells] cells per lane from $patch_file"
set lane_muxes {}
for {set lane 0} {$lane < 4} {incr lane} {
  lassign [read_mux $lane 14] half_mux half_inverted
  dict set lane_muxes $lane $half_mux
  puts "eco: lane $lane half bit from [$half_mux getName] ([[$half_mux getMaster] getName]) on [[output_net $half_mux] getName], inverted $half_inverted"
}
set handle [open $report_dir/eco_nets.txt w]
dict for {lane mux} $lane_muxes {
  puts $handle "$lane [[output_net $mux] getName] [[output_net $mux] getName]"
}
close $handle
estimate_parasitics -placement
dict for {lane mux} $lane_muxes {
  puts "eco: lane $lane before the change"
  report_checks -through [get_nets [[output_net $mux] getName]] -path_delay max -corner slow \
    -digits 1 -format end
}

# Start the incremental route before the first edit
remove_fillers
global_route -start_incremental

# Build the patch in every lane
set new_cells {}
set touched_nets {}
set spares_used {}
dict for {lane mux} $lane_muxes {
  set prefix "u_mac_slot.g_lane\[$lane\].u_lane"

  # Map the patch's ports onto the lane's nets
  set port_nets {}
  foreach set {0 1} {
    for {set bit 0} {$bit < 16} {incr bit} {
      dict set port_nets "acc${set}_n\[$bit\]" \
        [output_net [instance "$prefix.accumulator$set\[$bit\]\$_SDFF_PP0_"]]
    }
    dict set port_nets round${set}_n [odb::dbNet_create $block eco_round_${lane}_set$set]
  }
  foreach {port direction} $patch_ports {
    if {![dict exists $port_nets $port]} {
      fail "lane $lane: the patch's port $port has no net"
    }
  }

  # Feed the half bit's multiplexer each set's round-up decision in place
  # of the set's half bit
  set moved 0
  foreach iterm [$mux getITerms] {
    foreach set {0 1} {
      if {[$iterm getNet] eq [dict get $port_nets "acc${set}_n\[14\]"]} {
        $iterm disconnect
        $iterm connect [dict get $port_nets round${set}_n]
        incr moved
      }
    }
  }
  if {$moved != 2} {
    fail "lane $lane: $moved inputs of [$mux getName] moved, not two"
  }

  # Create the cells and their inner nets
  set inner_nets {}
  foreach cell $patch_cells {
    lassign $cell master_name name pins
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      fail "no master $master_name"
    }
    set inst [odb::dbInst_create $block $master eco_round_${lane}_[string trim $name _]]
    foreach {pin net_name} $pins {
      if {[dict exists $port_nets $net_name]} {
        set net [dict get $port_nets $net_name]
      } elseif {[dict exists $inner_nets $net_name]} {
        set net [dict get $inner_nets $net_name]
      } else {
        set net [odb::dbNet_create $block eco_round_${lane}_net[string trim $net_name _]]
        dict set inner_nets $net_name $net
      }
      [$inst findITerm $pin] connect $net
    }
    lappend new_cells $inst
  }
  foreach net [concat [dict values $port_nets] [dict values $inner_nets]] {
    if {[lsearch -exact $touched_nets $net] < 0} {
      lappend touched_nets $net
    }
  }
  puts "eco: lane $lane patched, [llength $patch_cells] cells, [$mux getName] takes the round-up decisions"
}

# Place each new cell at the mean of the pins that it connects to, the
# placed ones first and then those that reach only new cells
proc pin_centre {inst placed} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [dict exists $placed $neighbour]} {
        lassign [dict get $placed $neighbour] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set placed {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    dict set placed $inst [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
}
set waiting $new_cells
while {[llength $waiting] > 0} {
  set next {}
  foreach inst $waiting {
    set centre [pin_centre $inst $placed]
    if {$centre eq ""} {
      lappend next $inst
      continue
    }
    lassign $centre x y
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    dict set placed $inst $centre
  }
  if {[llength $next] == [llength $waiting]} {
    fail "[llength $next] new cell(s) connect to nothing placed"
  }
  set waiting $next
}

# Take a spare of the same function where one lies within reach of a new
# cell's place, and leave the new cell out
set spare_reach 20.0
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match spare_tie_* [$inst getName]]} {
    lappend spares $inst
  }
}
set kept {}
foreach inst $new_cells {
  regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {} function
  lassign [dict get $placed $inst] x y
  set best ""
  set best_distance [um $spare_reach]
  foreach spare $spares {
    regsub {_ASAP7_75t_\w+$} [[$spare getMaster] getName] {} spare_function
    if {$spare_function ne $function || [lsearch -exact $spares_used $spare] >= 0} {
      continue
    }
    lassign [$spare getLocation] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$distance < $best_distance} {
      set best $spare
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    lappend kept $inst
    continue
  }
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      $net setDoNotTouch 0
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      set spare_iterm [$best findITerm [[$iterm getMTerm] getName]]
      $spare_iterm disconnect
      $spare_iterm connect $net
    }
  }
  odb::dbInst_destroy $inst
  lappend spares_used $best
}
set new_cells $kept
puts "eco: [llength $spares_used] spare(s) used, [llength $new_cells] new cell(s) to place"

# Legalize only the new cells
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_connect
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Report the moves from the wanted places
set moves {}
foreach inst $new_cells {
  lassign [dict get $placed $inst] x y
  lassign [$inst getLocation] new_x new_y
  lappend moves [dbu_to_um [expr {abs($new_x - $x) + abs($new_y - $y)}]]
}
if {[llength $moves] > 0} {
  puts [format "eco: new cells legalized, largest move %.1f um" [tcl::mathfunc::max {*}$moves]]
}

# Time the changed paths on placement estimates
estimate_parasitics -placement
dict for {lane mux} $lane_muxes {
  report_checks -through [get_nets [[output_net $mux] getName]] -path_delay max -corner slow -digits 1 \
    -format end
}
report_worst_slack -max -digits 3

# Win back the slack that the sticky bit took from the write-back result,
# touching only the patch and the cells on its nets. The margin covers the
# placement estimate's optimism against extraction on these paths.
set setup_margin 60
set patch_names {}
foreach inst $new_cells {
  dict set patch_names [$inst getName] 1
}
set neighbours {}
foreach net $touched_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![dict exists $patch_names [$inst getName]] &&
        ![regexp {^(SDF|DFF|ICG|TAP|FILL)} [[$inst getMaster] getName]]} {
      dict set neighbours [$inst getName] 1
    }
  }
}
set before_masters {}
foreach name [concat [dict keys $patch_names] [dict keys $neighbours]] {
  dict set before_masters $name [[[$block findInst $name] getMaster] getName]
}
set_dont_touch [get_cells *]

# Size the new cells freely
unset_dont_touch [get_cells [dict keys $patch_names]]
repair_timing -setup -setup_margin $setup_margin -sequence {size vt_swap}
set_dont_touch [get_cells [dict keys $patch_names]]

# Give placed neighbours only another threshold voltage, which keeps each
# cell's footprint and place
unset_dont_touch [get_cells [dict keys $neighbours]]
repair_timing -setup -setup_margin $setup_margin -sequence {vt_swap}
unset_dont_touch [get_cells *]
set_dont_touch [get_cells spare_*]

# Report the changes of master
set resized {}
dict for {name master} $before_masters {
  set now [[[$block findInst $name] getMaster] getName]
  if {$now ne $master} {
    lappend resized "$name $master -> $now"
  }
}
puts "eco: [llength $resized] cell(s) resized for setup"
foreach line $resized {
  puts "  $line"
}

# Legalize the new cells again, every placed cell held where it is
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $patch_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
estimate_parasitics -placement
set half_nets [lmap mux [dict values $lane_muxes] {get_nets [[output_net $mux] getName]}]
report_checks -through $half_nets -path_delay max -corner slow -digits 1 -group_path_count 4 \
  > $report_dir/eco_round_paths.rpt
foreach net $half_nets {
  report_checks -through $net -path_delay max -corner slow -digits 1 -format end
}
report_worst_slack -max -digits 3

# Route the changed nets again, and only those
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
detailed_route -output_drc $report_dir/eco_route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1

# Report what changed
puts "eco: [llength $new_cells] cells added, [llength $spares_used] spares connected, [llength $touched_nets] nets rerouted"
check_macros
check_supplies
save_stage 7_route
