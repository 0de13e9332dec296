# Convergent-rounding ECO of the grade on its spare cells

source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
set start_db [setting_from_env FLOW_ECO_START build/exu_1106/flow/final.odb]
set start_spef [setting_from_env FLOW_ECO_SPEF build/exu_1106/flow/final.spef]
set patch_file [setting_from_env FLOW_ECO_PATCH build/exu_1106/eco/patch/exu_round_eco.v]

# A gate takes a spare within this reach of the pins that it connects to.
# Where none is free, a metal-only change stops, and an all-layer change
# places a new cell of the gate's function there.
set spare_reach [setting_from_env FLOW_SPARE_REACH 20.0]
set new_cells_allowed [setting_from_env FLOW_ECO_NEW_CELLS 0]
set fill_window 2.0
set setup_margin 30

# Open the routed grade with its extracted parasitics
read_libraries
read_db $start_db
set_wire_values
set_opt_config -keep_port_buffers 1
set_layers
read_constraints [lindex $sdc_files 0]
set_propagated_clock [all_clocks]
foreach corner [dict keys $corners] {
  read_spef -corner $corner $start_spef
}
set block [ord::get_db_block]
set start_count [llength [$block getInsts]]
puts "eco: started from $start_db with $start_count instances"
source [file dirname [info script]]/eco_common.tcl

proc function_of {master} {
  regsub {_ASAP7_75t_\w+$} $master {}
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Read the patch and order its gates from the decision backwards
lassign [read_patch $patch_file] patch_ports patch_cells
set levels [patch_levels $patch_cells]
set patch_cells [lsort -command {apply {{left right} {
  expr {[dict get $::levels [lindex $right 1]] - [dict get $::levels [lindex $left 1]]}
}}} $patch_cells]
puts "eco: patch of [llength $patch_cells] gates a lane, [patch_depth $patch_cells] levels"
foreach cell $patch_cells {
  if {[function_of [lindex $cell 0]] eq "BUFx2"} {
    fail "the patch holds a buffer, which no spare gives"
  }
}

# Spare functions that can stand for each patch function
# Each entry maps the gate's pins to the spare's; a spare input left out
# stays on its tie-low net, and a list joins several spare inputs.
set stand_ins {
  AND2x2 {AND2x2 {A A B B} AO21x2 {A A1 B A2} OA21x2 {A A1 B B}}
  OR2x2 {OR2x2 {A A B B}}
  NAND2x2 {NAND2x2 {A A B B}}
  NOR2x2 {NOR2x2 {A A B B}}
  XOR2x2 {XOR2x2 {A A B B}}
  AO21x2 {AO21x2 {A1 A1 A2 A2 B B}}
  OA21x2 {OA21x2 {A1 A1 A2 A2 B B}}
  INVx2 {INVx2 {A A} NAND2x2 {A {A B}} NOR2x2 {A {A B}}}
}

# Collect the free spare gates
set free {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(?!tie_)(.+?)_([A-Z]\w+?_ASAP7_75t_\w+)_\d+$} [$inst getName] -> group master] &&
      ![regexp {^SDF} $master]} {
    dict lappend free [function_of $master] $inst
  }
}
set spare_count [llength [concat {*}[dict values $free]]]
puts "eco: $spare_count free spare gates"

# Give each gate the nearest free spare that can stand for it, its own
# function first. Distances count from the mean of the placed pins on the
# gate's nets.
proc pin_mean {nets} {
  global placed
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[dict exists $placed $inst]} {
        lassign [dict get $placed $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
  }
  if {$count == 0} {
    return {}
  }
  list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
}

# Search the lane's own group first, because a neighbour's nearer spares
# are sized for the neighbour's own patch.
proc nearest_spare {function x y group} {
  global free stand_ins spare_reach
  foreach pattern [list spare_${group}_* spare_*] {
    foreach {spare_function pins} [dict get $stand_ins $function] {
      set best ""
      set best_distance [expr {[um $spare_reach] + 1}]
      if {![dict exists $free $spare_function]} {
        continue
      }
      foreach spare [dict get $free $spare_function] {
        if {![string match $pattern [$spare getName]]} {
          continue
        }
        lassign [centre $spare] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$distance < $best_distance} {
          set best $spare
          set best_distance $distance
        }
      }
      if {$best ne ""} {
        return [list $best $pins $best_distance]
      }
    }
  }
  return {}
}

# Place the placed cells' centres once
set placed {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    dict set placed $inst [centre $inst]
  }
}

# Build the patch in every lane
set touched_nets {}
set read_nets {}
set new_cells {}
set spares_used {}
set missing {}
set mapping {}
for {set lane 0} {$lane < 4} {incr lane} {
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

  # Feed each set's decision to its read path in place of its half bit
  foreach set {0 1} {
    lassign [read_load $lane $set 14] load half_net
    $load disconnect
    $load connect [dict get $port_nets round${set}_n]
    lappend touched_nets $half_net
    set read_net [[output_net [$load getInst]] getName]
    lappend read_nets "$lane.$set $read_net $read_net"
    puts "eco: lane $lane set $set half bit read by [[$load getInst] getName]/[[$load getMTerm] getName]"
  }

  # Make the inner nets
  set nets $port_nets
  foreach cell $patch_cells {
    dict for {pin name} [lindex $cell 2] {
      if {![dict exists $nets $name]} {
        dict set nets $name [odb::dbNet_create $block eco_round_${lane}_net[string trim $name _]]
      }
    }
  }

  # Take a spare for each gate, or a new cell
  foreach cell $patch_cells {
    lassign $cell master_name name pins
    set function [function_of $master_name]
    set gate_nets [lmap net_name [dict values $pins] {dict get $nets $net_name}]
    set place [pin_mean $gate_nets]
    if {$place eq ""} {
      fail "lane $lane: gate $name connects to nothing placed"
    }
    lassign $place x y
    set choice [nearest_spare $function $x $y lane$lane]
    if {$choice ne ""} {
      lassign $choice spare spare_pins distance
      set spare_function [function_of [[$spare getMaster] getName]]
      dict set free $spare_function [lsearch -all -inline -not -exact [dict get $free $spare_function] $spare]
      $spare setDoNotTouch 0
      foreach {pin spare_pin_list} [concat $spare_pins Y Y] {
        set net [dict get $nets [dict get $pins $pin]]
        foreach spare_pin $spare_pin_list {
          set iterm [$spare findITerm $spare_pin]
          set old [$iterm getNet]
          if {$old ne "NULL"} {
            lappend touched_nets $old
            $old setDoNotTouch 0
            $iterm disconnect
          }
          $iterm connect $net
        }
      }
      lappend spares_used $spare
      dict set placed $spare [centre $spare]
      lappend mapping [list $lane $name $function [$spare getName] [dbu_to_um $distance]]
      continue
    }
    # Stand a new cell at the gate's place, which a metal-only change refuses below
    dict incr missing $function
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] eco_round_${lane}_[string trim $name _]]
    dict for {pin net_name} $pins {
      [$inst findITerm $pin] connect [dict get $nets $net_name]
    }
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
    dict set placed $inst $place
    lappend new_cells $inst
    lappend mapping [list $lane $name $function new 0.0]
  }
  lappend touched_nets {*}[dict values $nets]
}

# Report the mapping and the read path nets
set handle [open $report_dir/eco_nets.txt w]
puts $handle [join $read_nets "\n"]
close $handle
set handle [open $report_dir/eco_mapping.txt w]
puts $handle [format "%-5s %-8s %-9s %-36s %s" lane gate function spare distance_um]
foreach row $mapping {
  puts $handle [format "%-5s %-8s %-9s %-36s %.1f" {*}$row]
}
close $handle
puts "eco: [llength $spares_used] spare gates used, [expr {$spare_count - [llength $spares_used]}] left tied"
if {[dict size $missing] > 0} {
  set text [join [lmap {function count} $missing {format "%d %s" $count $function}] ", "]
  if {!$new_cells_allowed} {
    fail "metal-only: no free spare within $spare_reach um for [tcl::mathop::+ {*}[dict values $missing]] gates ($text)"
  }
  puts "eco: [llength $new_cells] new cells where no spare was free ($text)"
}

# Report the spares left in each group
set left {}
dict for {function spares} $free {
  foreach spare $spares {
    regexp {^spare_(.+?)_[A-Z]} [$spare getName] -> group
    dict incr left $group
  }
}
dict for {group count} $left {
  puts "eco: group $group keeps $count free spare gates"
}

# Estimate the changed nets from placement and keep the extracted rest
# The extraction has no entry for the new nets, and reads the changed ones
# without their new pins.
proc estimate_changed_nets {} {
  global corners start_spef
  estimate_parasitics -placement
  foreach corner [dict keys $corners] {
    read_spef -corner $corner $start_spef
  }
}

# Size the new cells for setup, every other cell held
if {[llength $new_cells] > 0} {
  estimate_changed_nets
  set_dont_touch [get_cells *]
  unset_dont_touch [get_cells [lmap inst $new_cells {$inst getName}]]
  repair_timing -setup -setup_margin $setup_margin -sequence {size vt_swap}
  unset_dont_touch [get_cells *]
  set_dont_touch [get_cells spare_*]

  # Clear the fill under the new cells and legalize them alone
  set fill_masters [lmap name $fill_cells {[ord::get_db] findMaster $name}]
  set removed 0
  foreach inst $new_cells {
    set box [$inst getBBox]
    set margin [um $fill_window]
    foreach other [$block getInsts] {
      if {[lsearch -exact $fill_masters [$other getMaster]] < 0} {
        continue
      }
      set other_box [$other getBBox]
      if {[$other_box xMax] > [$box xMin] - $margin && [$other_box xMin] < [$box xMax] + $margin &&
          [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
        odb::dbInst_destroy $other
        incr removed
      }
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  filler_placement $fill_cells
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  puts "eco: $removed fill cells cleared for the new cells, the gaps filled again"

  # Route again the nets whose lower wiring crosses a new cell
  # A new cell lands under wires that were routed over fill, and the router
  # finds no access to a pin that a held wire covers.
  set boxes [lmap inst $new_cells {$inst getBBox}]
  set crossing {}
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [lsearch -exact $touched_nets $net] >= 0} {
      continue
    }
    set extent [$wire getBBox]
    set near {}
    foreach box $boxes {
      if {[$extent xMax] >= [$box xMin] && [$extent xMin] <= [$box xMax] &&
          [$extent yMax] >= [$box yMin] && [$extent yMin] <= [$box yMax]} {
        lappend near $box
      }
    }
    if {[llength $near] == 0} {
      continue
    }
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      set layer [$shape getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ni {M1 V1 M2}} {
        continue
      }
      foreach box $near {
        if {[$shape xMax] > [$box xMin] && [$shape xMin] < [$box xMax] &&
            [$shape yMax] > [$box yMin] && [$shape yMin] < [$box yMax]} {
          lappend crossing $net
          break
        }
      }
      if {[lindex $crossing end] eq $net} {
        break
      }
    }
  }
  lappend touched_nets {*}$crossing
  puts "eco: [llength $crossing] nets cross the new cells on M1 or M2 and are routed again"
}

# Time the rounding paths before routing
estimate_changed_nets
foreach line $read_nets {
  report_checks -through [get_nets [lindex $line 1]] -path_delay max -corner slow -digits 1 -format end
}
report_worst_slack -max -digits 1

# Join each used spare flop to the nearest scan chain
source [file dirname [info script]]/eco_scan_join.tcl
foreach spare $spares_used {
  if {[regexp {^SDF} [[$spare getMaster] getName]]} {
    lappend touched_nets {*}[join_scan_chain $spare]
  }
}
write_scan_chain_report $report_dir/scan_chains.rpt

# Drop the changed nets' wires and write the patched layout
set touched_nets [lsort -unique $touched_nets]
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set handle [open $result_dir/changed_nets.txt w]
foreach net $touched_nets {
  puts $handle [$net getName]
}
close $handle
global_connect
check_supplies
save_stage 7_patch
puts "eco: [llength $new_cells] cells added, [llength $spares_used] spares connected, [llength $touched_nets] nets to route"
