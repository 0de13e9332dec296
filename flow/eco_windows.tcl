# DRC windows of an ECO's changed wiring

source [file dirname [info script]]/common.tcl
set layout_def [setting_from_env FLOW_WINDOWS_DEF $result_dir/final.def]
set nets_file [setting_from_env FLOW_WINDOWS_NETS $result_dir/changed_nets.txt]
set windows_file [setting_from_env FLOW_WINDOWS_FILE $report_dir/eco_windows.txt]
set columns 17
set rows 9

# Read the layout and the changed nets
read_physical_libraries
read_def $layout_def
set block [ord::get_db_block]
set handle [open $nets_file]
set names [split [string trim [read $handle]] "\n"]
close $handle
if {[llength $names] == 0} {
  fail "no nets in $nets_file"
}

# Place a box on the sign-off's grid of DRC windows
set die [$block getDieArea]
set window_width [expr {double([box_width $die]) / $columns}]
set window_height [expr {double([box_height $die]) / $rows}]
proc windows_of {x0 y0 x1 y1} {
  global die window_width window_height columns rows
  set first_column [expr {max(0, int(($x0 - [$die xMin]) / $window_width))}]
  set last_column [expr {min($columns - 1, int(($x1 - [$die xMin]) / $window_width))}]
  set first_row [expr {max(0, int(($y0 - [$die yMin]) / $window_height))}]
  set last_row [expr {min($rows - 1, int(($y1 - [$die yMin]) / $window_height))}]
  set found {}
  for {set column $first_column} {$column <= $last_column} {incr column} {
    for {set row $first_row} {$row <= $last_row} {incr row} {
      lappend found "$column,$row"
    }
  }
  return $found
}

# Count the changed nets' wire and via shapes in each window
set counts {}
set shape [odb::dbShape]
set routed 0
foreach name $names {
  set net [$block findNet [string map {\\ {}} $name]]
  if {$net eq "NULL"} {
    set net [$block findNet $name]
  }
  if {$net eq "NULL"} {
    fail "no net $name in $layout_def"
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    foreach window [windows_of [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {
      dict incr counts $window
    }
  }
}
if {$routed == 0} {
  fail "none of the changed nets has wires in $layout_def"
}

# Write the windows in grid order
set handle [open $windows_file w]
foreach window [lsort -command {apply {{left right} {
  lassign [split $left ,] left_column left_row
  lassign [split $right ,] right_column right_row
  expr {$left_row != $right_row ? $left_row - $right_row : $left_column - $right_column}
}}} [dict keys $counts]] {
  puts $handle "$window [dict get $counts $window]"
}
close $handle
puts "windows: $routed changed nets have wires in [dict size $counts] windows: [lsort [dict keys $counts]]"
