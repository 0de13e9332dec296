# Clock tree of exu

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/netlist.tcl
open_stage 5_place
set block [ord::get_db_block]

# Take the macros off the clock net while the tree is built. Left on, they
# would get a tree of their own, far earlier than the registers.
set macro_clocks {}
foreach inst [macro_instances] {
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    lappend macro_clocks $iterm
    $iterm disconnect
  }
}

# Build the trees
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers {*}$cts_options

# Hang each macro on the input of the nearest leaf buffer, one buffer ahead
# of the registers, so that its read data leaves early and its inputs need
# less hold padding
set free_leaves {}
foreach inst [$block getInsts] {
  if {![is_repeater $inst] || [clock_source [repeater_input $inst]] ne {core_clk 0}} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[is_flop [$load getInst]] && [[$load getMTerm] getName] eq "CLK"} {
          lappend free_leaves $inst
          break
        }
      }
    }
  }
}
foreach iterm $macro_clocks {
  set pin [$iterm getBBox]
  set x [$pin xMin]
  set y [$pin yMin]
  set best ""
  set best_distance 0
  foreach leaf $free_leaves {
    lassign [$leaf getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    fail "no ungated core_clk leaf buffer for [[$iterm getInst] getName]"
  }
  $iterm connect [[repeater_input $best] getNet]
}
puts "[llength $macro_clocks] macro clock pins hung on the tree"

# Time with the built tree. The constraints are read again so that port
# delays count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints [lindex $sdc_files 0]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup -corner slow -digits 3
report_clock_latency -corner slow -digits 3 > $report_dir/cts_latency.rpt

# Repair setup, then hold in both modes
repair_timing -setup -setup_margin $setup_margin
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
global_connect

# Check and report
check_macros
check_supplies
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3 -sort_by_slack \
  -group_path_count 3 > $report_dir/cts_paths.rpt
report_checks -path_delay min -corner fast -digits 3 -sort_by_slack -group_path_count 3 \
  > $report_dir/cts_hold.rpt
report_design_area
save_stage 6_cts
