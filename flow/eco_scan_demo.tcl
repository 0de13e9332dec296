# Scan join of one spare flop

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/eco_scan_join.tcl
set input_db [setting_from_env FLOW_SCAN_JOIN_DB build/exu_1106/flow/final.odb]
set output_dir [setting_from_env FLOW_SCAN_JOIN_OUT build/exu_1106/scan_join]
set spare_name [setting_from_env FLOW_SCAN_JOIN_SPARE spare_lane0_SDFHx1_ASAP7_75t_R_0]
file mkdir $output_dir

# Open the routed database
set ::clock_tree_built 1
read_libraries
read_db $input_db
set_wire_values
set block [ord::get_db_block]
puts "scan join: read $input_db"

# Trace the chains before the change
set start [clock milliseconds]
set before [write_scan_chain_report $output_dir/scan_chains_before.rpt]
puts "scan join: chains traced in [expr {[clock milliseconds] - $start}] ms"

# Join the spare
set spare [$block findInst $spare_name]
if {$spare eq "NULL"} {
  fail "no instance $spare_name"
}
set start [clock milliseconds]
set nets [join_scan_chain $spare]
puts "scan join: joined in [expr {[clock milliseconds] - $start}] ms, nets to reroute: [lmap net $nets {$net getName}]"

# Write the chains, then the netlist, so that the netlist is the newer
set after [write_scan_chain_report $output_dir/scan_chains.rpt]
dict for {chain info} $after {
  set old [llength [dict get $before $chain flops]]
  set new [llength [dict get $info flops]]
  puts "chain $chain: $old -> $new flops[expr {$new != $old ? " (changed)" : ""}]"
}
write_verilog $output_dir/exu.v
puts "scan join: netlist written to $output_dir/exu.v"

# Estimate hold on the two new scan links in shift mode. The changed nets
# are not routed yet, so placement parasitics stand in.
read_constraints [lindex $sdc_files 1]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set output_net [[$spare findITerm QN] getNet]
set pins [get_pins $spare_name/SI]
foreach pin [get_pins -of_objects [get_nets [$output_net getName]] -filter "direction == input"] {
  lappend pins $pin
}
foreach pin $pins {
  puts [format "scan join: worst hold slack %.1f ps at %s" [get_property $pin slack_min] [get_full_name $pin]]
}
