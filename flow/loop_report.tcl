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

# Take the wires from the stage's extraction, or else estimate them from the placement
set spef $result_dir/$stage.spef
if {[file exists $spef]} {
  foreach corner [dict keys $corners] {
    read_spef -corner $corner $spef
  }
  puts "wires: extracted, $spef"
} else {
  estimate_parasitics -placement
  puts "wires: placement estimate"
}

# Report the worst path between two register groups, and stop when the
# path has no clock uncertainty
proc report_loop {kind name from_pattern to_pattern} {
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
  set path [lindex $paths 0]
  with_output_to_variable text [list report_checks -from $from -to $to -corner slow -format full -digits 1]
  if {![regexp -line {^\s*-[0-9.]+\s+[-0-9.]+\s+clock uncertainty} $text]} {
    fail "$name: the path has no clock uncertainty"
  }
  puts [format "%s %-10s slack %8.1f ps  (%s)" $kind $name [get_property $path slack] $stage]
  puts $text
  return [list $name $from $to [get_property $path arrival]]
}

# Adder loop: operand registers, adder, bypass, operand registers
set operands {u_sb_slot.opa* u_sb_slot.opb* u_mac_slot.opa* u_mac_slot.opb*}
lappend timed [report_loop loop adder {u_sb_slot.opa* u_sb_slot.opb*} $operands]

# Accumulate loop: accumulator, compression, adder, accumulator
set accumulators {u_mac_slot.g_lane*.u_lane.accumulator*}
lappend timed [report_loop loop accumulate $accumulators $accumulators]

# Paths that end in the same registers: shifter result and exponent, the
# product into the accumulate, the macro read and the bypass's own sources
lappend timed [report_loop path shift {u_sb_slot.u_shifter.staged* u_sb_slot.exponent_held*} $operands]
lappend timed [report_loop path product {u_mac_slot.g_lane*.u_lane.product_*} $accumulators]
lappend timed [report_loop path macro {u_regfile.*.u_macro} $operands]
lappend timed [report_loop path bypass {g_bypass*.u_bypass.* u_wsteer.*} $operands]

# The MAC write-back through the bypass, which no loop change touches,
# shows how far two placements differ on the same logic
lappend timed [report_loop path writeback {u_mac_slot.set6* u_mac_slot.g_lane*.u_lane.accumulator*} $operands]

# Time the same paths again without the derates, to show that they were in
unset_timing_derate
foreach entry $timed {
  lassign $entry name from to arrival
  set path [lindex [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1 -corner slow] 0]
  set bare [get_property $path arrival]
  puts [format "derate %-10s arrival %7.1f ps, %7.1f ps without the derates" $name $arrival $bare]
  if {$arrival <= $bare} {
    fail "$name: the constraints' derates did not reach the path"
  }
}
