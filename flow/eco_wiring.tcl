# Routing room of the rounding ECO

source [file dirname [info script]]/common.tcl
set map_script [file dirname [info script]]/../scripts/congestion_map.py
set layout_def [setting_from_env FLOW_WIRING_DEF $result_dir/final.def]
set label [setting_from_env FLOW_WIRING_LABEL [file rootname [file tail $layout_def]]]
set windows_file [setting_from_env FLOW_WIRING_WINDOWS {}]
set window_half 5.0
set track_layers {M1 M2 M3 M4 M5 M6 M7}
set start [clock seconds]

foreach file [concat $layout_def $windows_file] {
  if {![file exists $file]} {
    fail "no file $file"
  }
}

# Read the layout with the routing stage's libraries, layers and constraints
read_libraries
read_physical_libraries
read_def $layout_def
set_wire_values
set_layers
read_constraints [lindex $sdc_files 0]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Stop on a layout without signal wires
set wired 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr wired
  }
}
if {$wired == 0} {
  fail "$layout_def holds no signal wires"
}
puts "wiring: $label: read $layout_def, $wired of [llength [$block getNets]] nets have wires"

source [file dirname [info script]]/eco_spares.tcl

proc median {values} {
  set values [lsort -integer $values]
  set middle [expr {[llength $values] / 2}]
  if {[llength $values] % 2} {
    return [lindex $values $middle]
  }
  return [expr {([lindex $values [expr {$middle - 1}]] + [lindex $values $middle]) / 2.0}]
}

# Collect the windows: used spares and new cells, or the cells of an earlier report
set windows {}
if {$windows_file eq ""} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp "^spare_(.+)_${master}_\\d+\$" $name -> group]} {
      set kind [expr {[spare_used $inst] ? "used" : "free"}]
    } elseif {[regexp {^eco_round_(\d+)_} $name -> lane]} {
      set group new_lane$lane
      set kind new
    } else {
      continue
    }
    set box [$inst getBBox]
    lappend windows [list $name $group $kind \
      [dbu_to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [dbu_to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  set source "the layout"

  # Keep the used spares and new cells, or else the lane groups' free spares
  # on a layout that no change has used yet
  set changed [lsearch -all -inline -not -index 2 $windows free]
  if {[llength $changed]} {
    set windows $changed
  } else {
    set windows [lsearch -all -inline -glob -index 1 $windows lane*]
    set source "the lane groups' free spares"
  }
} else {
  set handle [open $windows_file]
  set number 0
  foreach line [split [read $handle] "\n"] {
    incr number
    if {[string trim $line] eq "" || [string match "cell *" $line]} {
      continue
    }
    if {[llength $line] != [expr {6 + [llength $track_layers]}] ||
        ![string is double -strict [lindex $line 3]] || ![string is double -strict [lindex $line 4]]} {
      fail "cannot parse line $number of $windows_file"
    }
    lappend windows [lrange $line 0 4]
  }
  close $handle
  set source $windows_file
}
if {[llength $windows] == 0} {
  fail "no used spare or new cell in $source"
}
puts "wiring: $label: [llength $windows] cells from $source, windows of [expr {2 * $window_half}] um"

# Take each layer's tracks across its routing direction
set bin [um $window_half]
foreach layer_name $track_layers {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    fail "no tracks on $layer_name in $layout_def"
  }
  set direction($layer_name) [$layer getDirection]
  set positions($layer_name) [lsort -integer -unique \
    [expr {$direction($layer_name) eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]]
}

# Give each window its tracks and file it under the bins that it touches
set index 0
foreach window $windows {
  lassign $window name group kind x y
  set x0 [um [expr {$x - $window_half}]]
  set y0 [um [expr {$y - $window_half}]]
  set x1 [um [expr {$x + $window_half}]]
  set y1 [um [expr {$y + $window_half}]]
  set area($index) [list $x0 $y0 $x1 $y1]
  foreach layer_name $track_layers {
    lassign [expr {$direction($layer_name) eq "HORIZONTAL" ? [list $y0 $y1] : [list $x0 $x1]}] low high
    set first [expr {[lsearch -sorted -integer -bisect $positions($layer_name) [expr {$low - 1}]] + 1}]
    set last [lsearch -sorted -integer -bisect $positions($layer_name) $high]
    set tracks($index,$layer_name) [lrange $positions($layer_name) $first $last]
    set taken($index,$layer_name) 0
  }
  for {set column [expr {$x0 / $bin}]} {$column <= $x1 / $bin} {incr column} {
    for {set row [expr {$y0 / $bin}]} {$row <= $y1 / $bin} {incr row} {
      lappend bins($column,$row) $index
    }
  }
  incr index
}

# Mark the tracks whose line inside a window a shape crosses
proc cover {layer_name x0 y0 x1 y1} {
  global direction bins bin area tracks taken marked
  if {![info exists direction($layer_name)]} {
    return
  }
  set near {}
  for {set column [expr {$x0 / $bin}]} {$column <= $x1 / $bin} {incr column} {
    for {set row [expr {$y0 / $bin}]} {$row <= $y1 / $bin} {incr row} {
      if {[info exists bins($column,$row)]} {
        lappend near {*}$bins($column,$row)
      }
    }
  }
  foreach index [lsort -integer -unique $near] {
    lassign $area($index) window_x0 window_y0 window_x1 window_y1
    if {$direction($layer_name) eq "HORIZONTAL"} {
      if {$x1 <= $window_x0 || $x0 >= $window_x1} {
        continue
      }
      set low $y0
      set high $y1
    } else {
      if {$y1 <= $window_y0 || $y0 >= $window_y1} {
        continue
      }
      set low $x0
      set high $x1
    }
    set list $tracks($index,$layer_name)
    set first [expr {[lsearch -sorted -integer -bisect $list $low] + 1}]
    set last [lsearch -sorted -integer -bisect $list [expr {$high - 1}]]
    for {set track $first} {$track <= $last} {incr track} {
      if {![info exists marked($index,$layer_name,$track)]} {
        set marked($index,$layer_name,$track) 1
        incr taken($index,$layer_name)
      }
    }
  }
}

# Cache each via's metal shapes around its origin
proc via_shapes {via} {
  global via_cache
  set name [$via getName]
  if {![info exists via_cache($name)]} {
    set via_cache($name) {}
    foreach box [$via getBoxes] {
      lappend via_cache($name) [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $via_cache($name)
}

proc cover_via {via x y} {
  foreach shape [via_shapes $via] {
    lassign $shape layer_name x0 y0 x1 y1
    cover $layer_name [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
  }
}

# Mark the signal and clock wires
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set shape_count 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $iterator begin $wire
  while {[$iterator next $shape]} {
    incr shape_count
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      cover_via $via {*}[$shape getViaXY]
    } else {
      cover [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    }
  }
}

# Mark the supply grid
foreach net [$block getNets] {
  foreach special_wire [$net getSWires] {
    foreach box [$special_wire getWires] {
      incr shape_count
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        cover_via $via {*}[$box getViaXY]
      } else {
        cover [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}
puts "wiring: $label: $shape_count wire and via shapes read"

# Write the free tracks of each window
# Only net shapes count as taken, not cell pins or macro obstructions. Every
# M1 track crosses the supply rails of each row, so none is free on M1.
set tracks_report $report_dir/wiring_${label}_tracks.rpt
set handle [open $tracks_report w]
puts $handle [format "%-40s %-14s %-5s %8s %8s %s %6s" cell group kind x_um y_um \
  [join [lmap layer_name $track_layers {format %5s $layer_name}] " "] total]
set index 0
foreach window $windows {
  lassign $window name group kind x y
  set counts [lmap layer_name $track_layers {
    expr {[llength $tracks($index,$layer_name)] - $taken($index,$layer_name)}
  }]
  set total [tcl::mathop::+ {*}$counts]
  puts $handle [format "%-40s %-14s %-5s %8.3f %8.3f %s %6d" $name $group $kind $x $y \
    [join [lmap count $counts {format %5d $count}] " "] $total]
  dict lappend free $group [concat $counts $total]
  incr index
}
close $handle
puts "wiring: $label: wrote $tracks_report"

# Report the least and the median free tracks of each group
puts [format "tracks: %-7s %-14s %5s %s %12s" $label group cells \
  [join [lmap layer_name $track_layers {format %10s $layer_name}] " "] total]
foreach group [lsort [dict keys $free]] {
  set rows [dict get $free $group]
  set columns {}
  for {set column 0} {$column <= [llength $track_layers]} {incr column} {
    set values [lmap row $rows {lindex $row $column}]
    lappend columns [format "%4d/%-5s" [tcl::mathfunc::min {*}$values] [format %g [median $values]]]
  }
  puts [format "tracks: %-7s %-14s %5d %s %12s" $label $group [llength $rows] \
    [join [lrange $columns 0 end-1] " "] [lindex $columns end]]
}
set full [lmap layer_name $track_layers {
  tcl::mathfunc::max {*}[lmap index [array names area] {llength $tracks($index,$layer_name)}]
}]
puts "tracks: $label: least/median free tracks of a window, which holds up to\
  [join [lmap layer_name $track_layers count $full {format "%s %d" $layer_name $count}] ", "]"

# Drop the signal wires, so that the router takes every net afresh
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Route globally and keep going on overflow, which is what is measured here
set congestion_report $report_dir/wiring_${label}_congestion.rpt
file delete $congestion_report
global_route -congestion_report_file $congestion_report -allow_congestion

# Leave an empty report where none was written, because the router writes
# one only when some edge is over capacity
if {![file exists $congestion_report]} {
  close [open $congestion_report w]
}

# Map the overflow in 10 um tiles
set die [$block getDieArea]
if {[catch {exec python3 $map_script $congestion_report [dbu_to_um [$die xMax]] [dbu_to_um [$die yMax]]} map]} {
  fail "cannot parse $congestion_report: [lindex [split $map "\n"] end]"
}
set lines [split $map "\n"]
puts "wiring: $label [lindex $lines 0]"
puts [join [lrange $lines 1 end] "\n"]
puts "wiring: $label: done in [expr {[clock seconds] - $start}] s"
