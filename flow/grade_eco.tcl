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
source [file dirname [info script]]/eco_assign.tcl

# Wire the patch into the lanes, on spares where the reach allows
assign_patch $patch_file

# Report the mapping and the read path nets
set handle [open $report_dir/eco_nets.txt w]
puts $handle [join $read_nets "\n"]
close $handle
write_mapping $report_dir/eco_mapping.txt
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
