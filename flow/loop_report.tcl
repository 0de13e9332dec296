# Slack of the two loops

source [file dirname [info script]]/common.tcl

set stage [setting_from_env FLOW_LOOP_STAGE 5_place]
open_stage $stage
if {[llength [get_cells -quiet -hierarchical *]] == 0} {
  fail "no cells in $stage"
}
set_propagated_clock [all_clocks]
if {![info exists ::env(FLOW_LOOP_PROPAGATED)] || $::env(FLOW_LOOP_PROPAGATED) ne "1"} {
  unset_propagated_clock [all_clocks]
}

# Report one loop's worst path between two register groups
proc report_loop {name from_pattern to_pattern} {
  global stage
  set from [get_cells -quiet $from_pattern]
  set to [get_cells -quiet $to_pattern]
  if {[llength $from] == 0 || [llength $to] == 0} {
    fail "$name: no registers match $from_pattern or $to_pattern"
  }
  set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1 -corner slow]
  if {[llength $paths] == 0} {
    fail "$name: no timed path"
  }
  set slack [expr {[get_property [lindex $paths 0] slack]}]
  puts [format "loop %-10s slack %8.1f ps  (%s)" $name $slack $stage]
  report_checks -from $from -to $to -corner slow -format full -digits 1
}

# Adder loop: operand registers, adder, bypass, operand registers
report_loop adder {u_sb_slot.opa* u_sb_slot.opb*} {u_sb_slot.opa* u_sb_slot.opb* u_mac_slot.opa* u_mac_slot.opb*}

# Accumulate loop: accumulator, compression, adder, accumulator
report_loop accumulate {u_mac_slot.g_lane*.u_lane.accumulator*} {u_mac_slot.g_lane*.u_lane.accumulator*}
