# Finish of exu

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/netlist.tcl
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

# Count the cells by threshold voltage and hold SLVT to its share
if {[catch {exec tclsh scripts/cell_mix.tcl $result_dir/final.v $slvt_limit_pct} mix]} {
  puts $mix
  fail "the cell mix of the final netlist is out of bounds"
}
set handle [open $report_dir/final_cell_mix.rpt w]
puts $handle $mix
close $handle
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
report_clock_arrivals $report_dir/final_clock_arrivals.rpt
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3 -sort_by_slack \
  -group_path_count 3 > $report_dir/final_paths.rpt
report_checks -path_delay min -corner fast -digits 3 -sort_by_slack -group_path_count 3 \
  > $report_dir/final_hold.rpt
report_design_area

# Report slew and capacitance with the scan enable free, as in repair
unset_case_analysis [get_ports $scan_enable_port]
report_check_types -max_slew -max_capacitance -violators > $report_dir/final_electrical.rpt
set handle [open $report_dir/final_electrical.rpt]
set violations [regexp -all {VIOLATED} [read $handle]]
close $handle
puts "electrical: $violations pin(s) over their slew or capacitance limit"
