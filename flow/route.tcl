# Routing of exu

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/netlist.tcl
source [file dirname [info script]]/rounding_budget.tcl
set ::clock_tree_built 1
open_stage 6_cts
set_propagated_clock [all_clocks]

# Route globally and repair on the routes' parasitics
global_route -congestion_report_file $report_dir/route_congestion.rpt
estimate_parasitics -global_routing
unset_case_analysis [get_ports $scan_enable_port]
repair_design -slew_margin $slew_margin
read_constraints [lindex $sdc_files 0]
set_propagated_clock [all_clocks]
hold_rounding_budget
repair_timing -setup -setup_margin $route_setup_margin
release_rounding_budget
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
check_placement
rehome_scan_enables
global_connect
global_route -congestion_report_file $report_dir/route_congestion.rpt

# Route in detail
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1

# Check and report
check_macros
check_supplies
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
save_stage 7_route
