# Placement of exu

source [file dirname [info script]]/common.tcl
open_stage 4_scan
set block [ord::get_db_block]
check_constraints_cover

# Place for timing. The scan enable tree is held, or timing-driven
# placement would take its buffers out as it does the synthesis buffers.
set scan_tree [get_cells {scan_enable_* scan_out_buffer_*}]
set_dont_touch $scan_tree
global_placement -timing_driven -density $place_density
unset_dont_touch $scan_tree

# Take out the rounding ECO area's density limit, which the legalizer
# would read as a blockage over the taps
set eco_box {}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    set box [$blockage getBBox]
    set eco_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
  }
}
if {$eco_box eq ""} {
  fail "no rounding ECO area in the floorplan"
}
lassign $eco_box eco_x0 eco_y0 eco_x1 eco_y1
set eco_cells 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isCore] && [box_inside $box $eco_x0 $eco_y0 $eco_x1 $eco_y1]} {
    set eco_cells [expr {$eco_cells + double([box_width $box]) * [box_height $box]}]
  }
}
puts [format "rounding ECO area at %.0f%% density" \
  [expr {100 * $eco_cells / (double($eco_x1 - $eco_x0) * ($eco_y1 - $eco_y0))}]]

# Add spares, inputs tied low, spread over the rounding ECO area
set spares {}
dict for {master_name count} $spare_cells {
  set master [[ord::get_db] findMaster $master_name]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster $spare_tie_cell] spare_tie_$master_name]
  set tie_net [odb::dbNet_create $block spare_tie_$master_name]
  [$tie findITerm L] connect $tie_net
  lappend spares $tie
  for {set index 0} {$index < $count} {incr index} {
    set spare [odb::dbInst_create $block $master spare_${master_name}_$index]
    foreach iterm [$spare getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    lappend spares $spare
  }
}
set columns [expr {int(ceil(sqrt([llength $spares] * ($eco_x1 - $eco_x0) / double($eco_y1 - $eco_y0))))}]
set rows [expr {int(ceil([llength $spares] / double($columns)))}]
foreach spare $spares index [lsearch -all $spares *] {
  set x [expr {$eco_x0 + (($index % $columns) + 0.5) * ($eco_x1 - $eco_x0) / $columns}]
  set y [expr {$eco_y0 + (($index / $columns) + 0.5) * ($eco_y1 - $eco_y0) / $rows}]
  $spare setLocation [expr {round($x)}] [expr {round($y)}]
  $spare setPlacementStatus PLACED
}
global_connect
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_tie_*]
puts "[llength $spares] spare and tie cells in the rounding ECO area"

# Repair slew, capacitance and fanout, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# Check the placed design
check_macros
check_supplies
estimate_parasitics -placement
check_constraints_cover
save_stage 5_place
file copy -force $result_dir/5_place.def $result_dir/placed.def
write_verilog $result_dir/placed.v

# Report timing at the slow corner and hold at the fast one
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -corner slow -group_path_count 10 -format end \
  > $report_dir/place_endpoints.rpt
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3 -sort_by_slack \
  -group_path_count 3 > $report_dir/place_paths.rpt
report_checks -path_delay min -corner fast -digits 3 > $report_dir/place_hold.rpt
report_design_area

# Estimate congestion
global_route -allow_congestion -congestion_report_file $report_dir/place_congestion.rpt

# Check the scan-shift constraints against the placed netlist
foreach file [lrange $sdc_files 1 end] {
  read_constraints $file
  check_constraints_cover
}
