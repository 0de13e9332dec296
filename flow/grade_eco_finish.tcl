# Finish of the grade's rounding ECO

source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
set routed_def [setting_from_env FLOW_ECO_ROUTED $result_dir/7_route.def]

# Read the routed layout, fill included
read_libraries
read_physical_libraries
read_def $routed_def
set_wire_values
set_layers
read_constraints [lindex $sdc_files 0]
set_propagated_clock [all_clocks]
check_placement
check_supplies

# Write the layout before extraction, which drops the router's patches
save_stage final
write_verilog $result_dir/final.v

# Count the cells by threshold voltage and hold SLVT to its share
if {[catch {exec tclsh scripts/cell_mix.tcl $result_dir/final.v $slvt_limit_pct} mix]} {
  puts $mix
  fail "the cell mix of the final netlist is out of bounds"
}
puts [lindex [split $mix "\n"] end]

# Time on extracted parasitics, read back for each corner
extract_parasitics -ext_model_file $rcx_rules
write_spef $result_dir/final.spef
foreach corner [dict keys $corners] {
  read_spef -corner $corner $result_dir/final.spef
}
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3 -sort_by_slack \
  -group_path_count 3 > $report_dir/final_paths.rpt
report_checks -path_delay min -corner fast -digits 3 -sort_by_slack -group_path_count 3 \
  > $report_dir/final_hold.rpt
report_design_area
