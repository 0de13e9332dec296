# Read back the netlist, parasitics and constraints of exu

source [file dirname [info script]]/views.tcl
set sdc_file $::env(VIEWS_SDC)
read_physical_libraries
read_corner_libraries SS
read_verilog $view_dir/exu.v
link_design $design_top
set instances [llength [[ord::get_db_block] getInsts]]
puts "views: $instances instances linked"

# Stop on a driver of a loaded net that the SPEF leaves without parasitics
read_spef $view_dir/exu.spef
utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set annotation [split [utl::teeStringEnd] "\n"]
set block [ord::get_db_block]
set unloaded 0
set open {}
foreach line $annotation {
  if {[regexp {^Found ([1-9]\d*) partially} $line -> count]} {
    fail "$count driver(s) have parasitics only in part"
  }
  if {![regexp {^\s+(\S+/\S+)$} $line -> name]} {
    continue
  }
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} {
    lappend open $name
    continue
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    incr unloaded
  } else {
    lappend open $name
  }
}
if {[llength $open] > 0} {
  fail "[llength $open] loaded net(s) without parasitics, such as [lindex $open 0]"
}
puts "views: every loaded net has parasitics ($unloaded unloaded outputs have none)"

# Time the mode at SS on the routed tree
set ::clock_tree_built 1
read_sdc $sdc_file
set setup [expr {[sta::worst_slack -max]}]
set hold [expr {[sta::worst_slack -min]}]
puts "netlist: $instances instances, every loaded net annotated from exu.spef, [file tail $sdc_file] at SS:\
  setup slack [format %.1f $setup] ps, hold slack [format %.1f $hold] ps"
