# Finish of exu

source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
open_stage 7_route
set_propagated_clock [all_clocks]

# Fill the rows and connect the new cells
filler_placement $fill_cells
global_connect
check_placement
check_supplies

# Write the layout before extraction, which drops the router's patches
save_stage final
write_verilog $result_dir/final.v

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
