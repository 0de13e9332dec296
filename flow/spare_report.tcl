# Spare cells near each lane's write-back logic

source [file dirname [info script]]/common.tcl

set stage [setting_from_env FLOW_SPARE_STAGE final]
set reach [setting_from_env FLOW_SPARE_REACH 20.0]
open_stage $stage
set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  list [dbu_to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [dbu_to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Collect the spares by function, ties left out
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match spare_tie_* [$inst getName]]} {
    lappend spares $inst
  }
}
if {[llength $spares] == 0} {
  fail "no spare cells in $stage"
}
set functions [lsort -unique [lmap inst $spares {regsub {_ASAP7_75t_.*$} [[$inst getMaster] getName] {}}]]

# Trace each lane's write-back logic back from its 16 result bits
puts [format "%-6s %6s  %s" lane cells [join [lmap function $functions {format %-8s $function}] " "]]
foreach lane {0 1 2 3} {
  set pins {}
  for {set bit [expr {16 * $lane}]} {$bit < 16 * $lane + 16} {incr bit} {
    set register [get_cells -quiet "u_wsteer.g_mac_stage\\\[7\\\].data_q\\\[$bit\\\]*"]
    if {[llength $register] != 1} {
      fail "lane $lane: [llength $register] registers for result bit $bit"
    }
    lappend pins [get_pins -of_objects $register -filter "direction == input && name == D"]
  }
  set logic [get_fanin -to $pins -flat -only_cells]
  if {[llength $logic] < 16} {
    fail "lane $lane: only [llength $logic] cells behind the result bits"
  }
  set places [lmap cell $logic {centre [sta::sta_to_db_inst $cell]}]

  # Count the spares of each function within reach of any of those cells
  set near [dict create]
  foreach spare $spares {
    lassign [centre $spare] spare_x spare_y
    foreach place $places {
      lassign $place x y
      if {hypot($x - $spare_x, $y - $spare_y) <= $reach} {
        dict incr near [regsub {_ASAP7_75t_.*$} [[$spare getMaster] getName] {}]
        break
      }
    }
  }
  set counts [lmap function $functions {expr {[dict exists $near $function] ? [dict get $near $function] : 0}}]
  puts [format "%-6s %6d  %s   %d spares within %.0f um" $lane [llength $logic] \
    [join [lmap count $counts {format %-8d $count}] " "] [tcl::mathop::+ {*}$counts] $reach]
}
