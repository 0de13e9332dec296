# Picture of the rounding ECO

source [file dirname [info script]]/common.tcl
set picture_def [setting_from_env PICTURE_DEF $result_dir/final.def]
set picture_nets [setting_from_env PICTURE_NETS $result_dir/changed_nets.txt]
set picture_file [setting_from_env PICTURE_FILE $report_dir/eco_layout.png]
set picture_area [setting_from_env PICTURE_AREA {}]
set margin 3.0

# Mark colours and layers
# The marks go on the layers above the signal routing, which the viewer
# draws from the bottom up, so that new cells lie on top.
set marks {
  used M9 #00ff00 "used spare"
  free M8 #00e0e0 "free spare"
  new Pad #ff3030 "new cell"
}
set net_colour #a070a0

# Stop with an error rather than through fail, because the viewer drops the
# status given to exit
proc stop {message} {
  puts "FAIL: $message"
  error $message
}

if {![gui::enabled]} {
  stop "the picture needs the layout viewer, so start the tool with -gui"
}
foreach file [list $picture_def $picture_nets] {
  if {![file exists $file]} {
    stop "no file $file"
  }
}
foreach value $picture_area {
  if {[llength $picture_area] != 4 || ![string is double -strict $value]} {
    stop "PICTURE_AREA must hold x0 y0 x1 y1 in um, not $picture_area"
  }
}

read_physical_libraries
read_def $picture_def
set block [ord::get_db_block]
puts "picture: read $picture_def"

# Leave the supply grid and its pins out of the picture
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
}

source [file dirname [info script]]/eco_spares.tcl

# Sort the spares and the new cells, and frame the lanes' spare groups and
# the cells in use on each side of the block
set cells {used {} free {} new {}}
set lanes {}
set frames {}
set side_lanes {}
set die [$block getDieArea]
set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp "^spare_(.+)_${master}_\\d+\$" $name -> group]} {
    set kind [expr {[spare_used $inst] ? "used" : "free"}]
    dict lappend cells $kind $inst
    if {$kind eq "free" && ![string match lane* $group]} {
      continue
    }
  } elseif {[string match eco_round_* $name]} {
    dict lappend cells new $inst
    set group new
  } else {
    continue
  }
  set box [$inst getBBox]
  set place [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set side [expr {[$box xMin] + [$box xMax] < 2 * $die_middle ? "west" : "east"}]
  if {[string match lane* $group]} {
    dict lappend lanes $group $place
    dict lappend side_lanes $side [string range $group 4 end]
  }
  dict lappend frames $side $place
}
if {[dict size $frames] == 0} {
  stop "no lane spares or new cells in $picture_def"
}
puts "picture: [llength [dict get $cells used]] used spares, [llength [dict get $cells free]] free spares,\
  [llength [dict get $cells new]] new cells"

proc bounds {boxes} {
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  lmap value [list $x0 $y0 $x1 $y1] {dbu_to_um $value}
}

# Read the changed nets
set handle [open $picture_nets]
set net_names [split [string trim [read $handle]] "\n"]
close $handle
set routed {}
foreach name $net_names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    stop "no net $name in $picture_def"
  }
  if {[$net getWire] ne "NULL"} {
    lappend routed $name
  }
}
puts "picture: [llength $net_names] changed nets, [llength $routed] of them routed"

# Keep the changed nets' wires alone
# The layers draw every wire in one colour, so the other nets' wires are
# dropped from the database in memory.
foreach net [$block getNets] {
  if {[$net getName] ni $routed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Box each marked cell, at least the mark size across
set mark_size 0.8
set tech [ord::get_db_tech]
set mark_wire [odb::dbSWire_create [odb::dbNet_create $block picture_marks] ROUTED]
set mark_half [um [expr {$mark_size / 2}]]
foreach {kind layer colour text} $marks {
  set tech_layer [$tech findLayer $layer]
  foreach inst [dict get $cells $kind] {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    odb::dbSBox_create $mark_wire $tech_layer [expr {min([$box xMin], $x - $mark_half)}] [expr {min([$box yMin], $y - $mark_half)}] \
      [expr {max([$box xMax], $x + $mark_half)}] [expr {max([$box yMax], $y + $mark_half)}] STRIPE
  }
}

# Show the marks, and the changed nets thin and muted
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
set signal_top [[$tech findLayer $signal_layer_max] getRoutingLevel]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $signal_top} {
    gui::set_display_controls "Layers/[$layer getName]" visible true
    gui::set_display_controls "Layers/[$layer getName]" color $net_colour
  }
}
foreach {kind layer colour text} $marks {
  gui::set_display_controls "Layers/$layer" visible true
  gui::set_display_controls "Layers/$layer" color $colour
}

# Frame each side in a square panel of one size, or the area asked for
# The panels stay just inside the core, to keep its outline out of them.
set panels {}
if {$picture_area eq ""} {
  set extent 0
  dict for {side places} $frames {
    lassign [bounds $places] x0 y0 x1 y1
    set extent [expr {max($extent, $x1 - $x0, $y1 - $y0)}]
  }
  set half [expr {$extent / 2 + 2 * $margin}]
  set core_inset 0.5
  set core [$block getCoreArea]
  lassign [bounds [list [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]] core_x0 core_y0 core_x1 core_y1
  foreach side {west east} {
    if {[dict exists $frames $side]} {
      lassign [bounds [dict get $frames $side]] x0 y0 x1 y1
      set x [expr {min(max(($x0 + $x1) / 2, $core_x0 + $half + $core_inset), $core_x1 - $half - $core_inset)}]
      set y [expr {min(max(($y0 + $y1) / 2, $core_y0 + $half + $core_inset), $core_y1 - $half - $core_inset)}]
      dict set panels $side [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
    }
  }
} else {
  dict set panels area $picture_area
}

# Name the lanes
# Neighbouring lanes' groups overlap, so a group that lies higher than one
# that it overlaps is named above it, and any other below it.
set lane_bounds {}
dict for {lane places} $lanes {
  dict set lane_bounds $lane [bounds $places]
}
dict for {lane box} $lane_bounds {
  lassign $box lane_x0 lane_y0 lane_x1 lane_y1
  set above 0
  dict for {other other_box} $lane_bounds {
    lassign $other_box other_x0 other_y0 other_x1 other_y1
    if {$other ne $lane && $lane_x0 < $other_x1 && $other_x0 < $lane_x1 && $lane_y0 < $other_y1 && $other_y0 < $lane_y1 &&
        $lane_y0 + $lane_y1 > $other_y0 + $other_y1} {
      set above 1
    }
  }
  set x [expr {($lane_x0 + $lane_x1) / 2}]
  set text "lane [string range $lane 4 end]"
  if {$above} {
    gui::add_label $x [expr {$lane_y1 + 1.0}] $text "bottom center" white
  } else {
    gui::add_label $x [expr {$lane_y0 - 1.0}] $text "top center" white
  }
}

# Name each panel along its foot
dict for {side area} $panels {
  if {[dict exists $side_lanes $side]} {
    set numbers [lsort -unique [dict get $side_lanes $side]]
    set text "$side, lane [lindex $numbers 0]"
    if {[llength $numbers] > 1} {
      set text "$side, lanes [join [lrange $numbers 0 end-1] ", "] and [lindex $numbers end]"
    }
    lassign $area x0 y0 x1 y1
    gui::add_label [expr {$x0 + 1.0}] [expr {$y0 + 1.0}] $text "bottom left" white
  }
}

# Spread the legend evenly over the panels, as they are joined side by side
set legend {}
foreach {kind layer colour text} $marks {
  lappend legend $colour $text
}
lappend legend $net_colour "changed net"
set legend_count [expr {[llength $legend] / 2 + 1}]
set index 0
foreach {colour text} $legend {
  incr index
  set position [expr {double($index) * [dict size $panels] / $legend_count}]
  lassign [lindex [dict values $panels] [expr {int($position)}]] x0 y0 x1 y1
  set x [expr {$x0 + ($position - int($position)) * ($x1 - $x0)}]
  gui::add_label $x [expr {$y1 - 1.0}] $text "top center" $colour
}

# Write one picture per panel
set picture_width 760
dict for {side area} $panels {
  if {$side eq "area"} {
    set file $picture_file
  } else {
    set file [file rootname $picture_file]_$side[file extension $picture_file]
  }
  save_image -area $area -width [expr {$picture_width / [dict size $panels]}] $file
  puts "picture: wrote $file of [join [lmap value $area {format %.1f $value}] " "] um"
}
