# Rounding paths of the base and the ECO revision

source [file dirname [info script]]/common.tcl
set database [setting_from_env FLOW_REPORT_DB build/flow/final.odb]
set spef [setting_from_env FLOW_REPORT_SPEF build/flow/final.spef]
set net_column [setting_from_env FLOW_REPORT_COLUMN 1]
set label [setting_from_env FLOW_REPORT_LABEL base]

# Open the routed layout with its extracted parasitics
read_libraries
read_db $database
set_wire_values
read_constraints [lindex $sdc_files 0]
set_propagated_clock [all_clocks]
foreach corner [dict keys $corners] {
  read_spef -corner $corner $spef
}

# Report each lane's worst setup path at SS and hold path at FF through the
# half bit (base) or the new round-up net (ECO)
set handle [open $result_dir/reports/eco_nets.txt]
foreach line [split [string trim [read $handle]] "\n"] {
  set lane [lindex $line 0]
  set net [get_nets -quiet [lindex $line $net_column]]
  if {$net eq ""} {
    fail "lane $lane: no net [lindex $line $net_column] in $database"
  }
  set setup [lindex [find_timing_paths -through $net -path_delay max -corner slow] 0]
  set hold [lindex [find_timing_paths -through $net -path_delay min -corner fast] 0]
  if {$setup eq "" || $hold eq ""} {
    fail "lane $lane: no timed path through [get_full_name $net]"
  }
  puts [format "rounding %-4s lane %s setup %7.1f ps at SS to %s, hold %6.1f ps at FF" $label $lane \
    [get_property $setup slack] [get_full_name [get_property $setup endpoint]] [get_property $hold slack]]
}
close $handle
