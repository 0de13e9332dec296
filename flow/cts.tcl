# Clock tree of exu

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/netlist.tcl
source [file dirname [info script]]/rounding_budget.tcl
open_stage 5_place
set block [ord::get_db_block]

# Take the macros off the clock net while the tree is built. Left on, they
# would get a tree of their own, far earlier than the registers.
foreach inst [macro_instances] {
  foreach pin {rclk wclk} {
    [$inst findITerm $pin] disconnect
  }
}

# Build the trees
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers {*}$cts_options

# Find the buffers of core_clk's tree that drive registers behind no clock gate
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set leaves {}
foreach inst [$block getInsts] {
  if {![is_repeater $inst] || [clock_source [repeater_input $inst]] ne {core_clk 0}} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[is_flop [$load getInst]] && [[$load getMTerm] getName] eq "CLK"} {
          lappend leaves $inst
          break
        }
      }
    }
  }
}
if {[llength $leaves] == 0} {
  fail "no leaf buffer of core_clk drives a register"
}

# Clock each macro from a buffer of its own beside its clock pins. The
# buffer's input is tapped from the nearest leaf's branch at the level that
# brings the macro closest to macro_clock_lead ahead of the registers' mean
# arrival at SS, each level being tried and timed.
set register_times {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "name == CLK"] {
  set time [clock_arrival $pin slow]
  if {$time ne ""} {
    lappend register_times $time
  }
}
set target [expr {[mean $register_times] - $macro_clock_lead}]
puts [format "clock target for the macros at SS %.1f ps, %.1f ps before the registers' mean" \
  $target $macro_clock_lead]
set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
foreach macro [macro_instances] {
  set name [$macro getName]
  set pins [list [$macro findITerm rclk] [$macro findITerm wclk]]
  set box [[lindex $pins 0] getBBox]
  set pin_x [$box xMin]
  set pin_y [$box yMin]

  # Branch from the nearest leaf up through macro_clock_levels buffers. The
  # port's own net is left out, because a load there slows every register.
  set leaf ""
  foreach candidate $leaves {
    lassign [$candidate getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$leaf eq "" || $distance < $best} {
      set leaf $candidate
      set best $distance
    }
  }
  set branch {}
  set net [[repeater_input $leaf] getNet]
  while {$net ne "NULL" && [llength $branch] < $macro_clock_levels} {
    set driver [net_driver $net]
    if {$driver eq "" || [is_port $driver] || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    lappend branch $net
    set net [[repeater_input [$driver getInst]] getNet]
  }

  # Put the buffer in the channel, just past the halo beside the pins
  set macro_box [$macro getBBox]
  set gap [um [expr {[lindex $macro_halo 0] + 0.5}]]
  if {$pin_x > ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set buffer_x [expr {$pin_x + $gap}]
  } else {
    set buffer_x [expr {$pin_x - $gap - [$buffer_master getWidth]}]
  }
  set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_[string map {. _} $name]]
  $buffer setLocation $buffer_x [expr {$pin_y - $pin_y % [um 0.27]}]
  $buffer setPlacementStatus PLACED
  set clock_net [odb::dbNet_create $block macro_clock_[string map {. _} $name]]
  $clock_net setSigType CLOCK
  [$buffer findITerm Y] connect $clock_net
  foreach iterm $pins {
    $iterm connect $clock_net
  }

  # Try each level of the branch and keep the one nearest the target
  set input [$buffer findITerm A]
  set choice ""
  foreach net $branch {
    $input connect $net
    estimate_parasitics -placement
    set time [clock_arrival [get_pins $name/rclk] slow]
    $input disconnect
    if {$time ne "" && ($choice eq "" || abs($time - $target) < abs($best_time - $target))} {
      set choice $net
      set best_time $time
    }
  }
  if {$choice eq ""} {
    fail "no level of the tree clocks $name"
  }
  $input connect $choice
  puts [format "clock of %s from %s at %.1f ps" $name [$choice getName] $best_time]
}

global_connect
detailed_placement
estimate_parasitics -placement
report_clock_arrivals $report_dir/cts_tree_arrivals.rpt

# Time with the built tree. The constraints are read again so that port
# delays count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints [lindex $sdc_files 0]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup -corner slow -digits 3
report_clock_latency -corner slow -digits 3 > $report_dir/cts_latency.rpt

# Repair setup, then hold in both modes
hold_rounding_budget
repair_timing -setup -setup_margin $setup_margin
release_rounding_budget
repair_timing -hold -hold_margin $hold_margin
foreach file [lrange $sdc_files 1 end] {
  read_constraints $file
  set_propagated_clock [all_clocks]
  repair_timing -hold -hold_margin $hold_margin
}
read_constraints [lindex $sdc_files 0]
set_propagated_clock [all_clocks]
detailed_placement
check_placement
rehome_scan_enables
global_connect

# Check and report
check_macros
check_supplies
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_clock_arrivals $report_dir/cts_clock_arrivals.rpt
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3 -sort_by_slack \
  -group_path_count 3 > $report_dir/cts_paths.rpt
report_checks -path_delay min -corner fast -digits 3 -sort_by_slack -group_path_count 3 \
  > $report_dir/cts_hold.rpt
report_design_area
save_stage 6_cts
