# Worst paths by class

source [file dirname [info script]]/common.tcl

set stage [setting_from_env FLOW_CLASS_STAGE final]
set ::clock_tree_built [expr {$stage ni {4_scan 5_place}}]
open_stage $stage
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Take the wires from the final extraction, or else estimate them
set spef $result_dir/$stage.spef
if {[file exists $spef]} {
  foreach corner [dict keys $corners] {
    read_spef -corner $corner $spef
  }
  puts "wires: extracted, $spef"
} elseif {$stage in {4_scan 5_place 6_cts}} {
  estimate_parasitics -placement
  puts "wires: placement estimate"
} else {
  estimate_parasitics -global_routing
  puts "wires: global route estimate"
}

# Report the worst setup path of one class at SS, and its clock skew
proc report_class {name from to} {
  set ends {}
  if {$name ne "block"} {
    if {[llength $from] == 0 || [llength $to] == 0} {
      fail "$name: an end of the class matches nothing"
    }
    set ends [list -from $from -to $to]
  }
  set paths [find_timing_paths {*}$ends -path_delay max -group_path_count 1 -sort_by_slack -corner slow]
  if {[llength $paths] == 0} {
    fail "$name: no timed path"
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  with_output_to_variable text [list report_checks -from [get_property $path startpoint] -to [get_property $path endpoint] \
    -corner slow -format full -digits 1]
  set launch 0.0
  set capture 0.0
  set lines [regexp -all -inline -line {^\s+[-0-9.]+\s+[-0-9.]+\s+clock network delay.*$} $text]
  if {[llength $lines] == 2} {
    set launch [lindex [lindex $lines 0] 0]
    set capture [lindex [lindex $lines 1] 0]
  }
  set stages [expr {[regexp -all -line { [v^] \S+ \(} $text] - 3}]
  puts [format "class %-16s slack %7.1f ps  arrival %7.1f  clock skew %+6.1f  stages %2d  %s -> %s" \
    $name [get_property $path slack] [get_property $path arrival] [expr {$capture - $launch}] $stages $start $end]
  return $text
}

set counters [get_cells {u_regport.stalls_q* u_regport.macops_q* u_regport.bundles_q*}]
set sb_operands [get_cells {u_sb_slot.opa* u_sb_slot.opb*}]
set mac_operands [get_cells {u_mac_slot.opa* u_mac_slot.opb*}]
set operands [concat $sb_operands $mac_operands]
set accumulators [get_cells u_mac_slot.g_lane*.u_lane.accumulator*]
set macros [get_cells u_regfile.*.u_macro]
set writeback [get_cells {u_mac_slot.set6* u_mac_slot.g_lane*.u_lane.accumulator*}]
set registers [all_registers -edge_triggered]
set core_inputs [get_ports {op0_* op1_* ld_*}]
set core_outputs [get_ports {op_stall st_* br_*}]

# Report each class, then the worst paths of the whole block
set details {}
lappend details [report_class counters $counters $counters]
lappend details [report_class adder-sb $sb_operands $sb_operands]
lappend details [report_class adder-mac $sb_operands $mac_operands]
lappend details [report_class accumulate $accumulators $accumulators]
lappend details [report_class macro-operand $macros $operands]
foreach port {s0 s1 st m0 m1} {
  lappend details [report_class read-$port [get_cells u_regfile.u_ram_${port}_*.u_macro] $registers]
}
lappend details [report_class writeback $writeback $operands]
lappend details [report_class port-in $core_inputs $registers]
lappend details [report_class port-out $registers $core_outputs]
lappend details [report_class block {} {}]
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
puts [join $details "\n"]
