# Spare assignment of the grade's rounding ECO

proc function_of {master} {
  regsub {_ASAP7_75t_\w+$} $master {}
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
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

# Wire the patch into every lane of the open block, on spares within
# $spare_reach um, and on new cells where none is free
# The connections are made as the lanes go, because each spare taken moves
# the pin mean of the gates after it. A caller that must not add cells
# fails on the gates mapped to "new".
proc assign_patch {patch_file} {
  global block levels patch_ports patch_cells free spare_count placed
  global touched_nets read_nets new_cells spares_used missing mapping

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
      # Stand a new cell at the gate's place, which a metal-only change refuses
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
}

proc write_mapping {file} {
  global mapping
  set handle [open $file w]
  puts $handle [format "%-5s %-8s %-9s %-36s %s" lane gate function spare distance_um]
  foreach row $mapping {
    puts $handle [format "%-5s %-8s %-9s %-36s %.1f" {*}$row]
  }
  close $handle
}
