# Picture of the rounding ECO

source [file dirname [info script]]/common.tcl
set picture_def [setting_from_env PICTURE_DEF $result_dir/final.def]
set picture_nets [setting_from_env PICTURE_NETS $result_dir/changed_nets.txt]
set picture_file [setting_from_env PICTURE_FILE $report_dir/eco_layout.png]
set picture_area [setting_from_env PICTURE_AREA {}]
set margin 3.0

# Mark colours and layers
# The marks go on the layers above the signal routing, which the viewer
# draws from the bottom up, so that new cells lie on top. The frames of the
# zoomed panels take M1 in the view of the whole die, where the changed
# nets' M1 shapes are too small to be drawn.
set marks {
  used M9 #00ff00 "used spare"
  free M8 #00e0e0 "free spare"
  new Pad #ff3030 "new cell"
}
set net_colour #a070a0
set frame_layer M1
set frame_colour #ffd040
set outline_colour #a0a0a0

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

# Leave the supply grid and every pin out of the picture
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}

source [file dirname [info script]]/eco_spares.tcl

# Sort the spares, the new cells and the macros, and frame the lanes' spare
# groups and the cells in use on each side of the block
set cells {used {} free {} new {}}
set macros {}
set lanes {}
set frames {}
set side_lanes {}
set die [$block getDieArea]
set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    continue
  } elseif {[regexp "^spare_(.+)_${master}_\\d+\$" $name -> group]} {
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
if {[llength [dict get $cells used]] + [llength [dict get $cells free]] == 0} {
  stop "no spares in $picture_def"
}
if {[dict size $lanes] == 0} {
  stop "no lane spares in $picture_def"
}
puts "picture: [llength [dict get $cells used]] used spares, [llength [dict get $cells free]] free spares,\
  [llength [dict get $cells new]] new cells, [llength $macros] macros"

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

# Box each marked cell, at least the given size across
set tech [ord::get_db_tech]
set mark_net [odb::dbNet_create $block picture_marks]
proc mark_cells {size} {
  global tech marks cells mark_net
  foreach wire [$mark_net getSWires] {
    odb::dbSWire_destroy $wire
  }
  set wire [odb::dbSWire_create $mark_net ROUTED]
  set half [um [expr {$size / 2}]]
  foreach {kind layer colour text} $marks {
    set tech_layer [$tech findLayer $layer]
    foreach inst [dict get $cells $kind] {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      odb::dbSBox_create $wire $tech_layer [expr {min([$box xMin], $x - $half)}] [expr {min([$box yMin], $y - $half)}] \
        [expr {max([$box xMax], $x + $half)}] [expr {max([$box yMax], $y + $half)}] STRIPE
    }
  }
}
mark_cells 0.8

# Fill each macro as a region, which the viewer shades grey over the wires
foreach inst $macros {
  set box [$inst getBBox]
  set region [odb::dbRegion_create $block picture_[$inst getName]]
  odb::dbBox_create $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Show the marks, the macros, and the changed nets thin and muted
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Blockages/*" visible false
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

# Write one picture per zoomed panel
# Two panels share the width, less the gap between them.
set picture_width 760
set panel_gap 2
set panel_width [expr {($picture_width - $panel_gap * ([dict size $panels] - 1)) / [dict size $panels]}]
dict for {side area} $panels {
  if {$side eq "area"} {
    set file $picture_file
  } else {
    set file [file rootname $picture_file]_$side[file extension $picture_file]
  }
  save_image -area $area -width $panel_width $file
  puts "picture: wrote $file of [join [lmap value $area {format %.1f $value}] " "] um"
}
gui::clear_labels

# Size the view of the whole die
# The die takes the middle of the picture's width, and the legend the
# columns on either side.
lassign [bounds [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]] die_x0 die_y0 die_x1 die_y1
set legend_width 150
set scale [expr {($die_x1 - $die_x0) / ($picture_width - 2 * $legend_width)}]
set die_view [list [expr {$die_x0 - $legend_width * $scale}] [expr {$die_y0 - 6 * $scale}] \
  [expr {$die_x1 + $legend_width * $scale}] [expr {$die_y1 + 6 * $scale}]]

# Frame the zoomed panels on the die, two pixels wide
set frame_wire [odb::dbSWire_create [odb::dbNet_create $block picture_frames] ROUTED]
set frame_tech_layer [$tech findLayer $frame_layer]
set line [um [expr {2 * $scale}]]
dict for {side area} $panels {
  lassign [lmap value $area {um $value}] x0 y0 x1 y1
  odb::dbSBox_create $frame_wire $frame_tech_layer $x0 $y0 $x1 [expr {$y0 + $line}] STRIPE
  odb::dbSBox_create $frame_wire $frame_tech_layer $x0 [expr {$y1 - $line}] $x1 $y1 STRIPE
  odb::dbSBox_create $frame_wire $frame_tech_layer $x0 $y0 [expr {$x0 + $line}] $y1 STRIPE
  odb::dbSBox_create $frame_wire $frame_tech_layer [expr {$x1 - $line}] $y0 $x1 $y1 STRIPE
  gui::add_label [expr {([lindex $area 0] + [lindex $area 2]) / 2}] [expr {[lindex $area 1] - 3 * $scale}] \
    $side "top center" $frame_colour
}
gui::set_display_controls "Layers/$frame_layer" visible true
gui::set_display_controls "Layers/$frame_layer" color $frame_colour

# Redraw the marks six pixels across
# The viewer leaves out shapes under about five pixels across.
mark_cells [expr {6 * $scale}]

# List the marks in the legend, leaving out any kind that the layout lacks
set legend {}
foreach {kind layer colour text} $marks {
  if {[llength [dict get $cells $kind]] > 0} {
    lappend legend $colour $text
  }
}
lappend legend $net_colour "changed net" $outline_colour "macro" $frame_colour "zoomed area"

# Stack the legend in the columns beside the die, top down
set rows [expr {([llength $legend] / 2 + 1) / 2}]
set step [expr {20 * $scale}]
set index 0
foreach {colour text} $legend {
  set column [expr {$index / $rows}]
  set x [expr {$column == 0 ? [lindex $die_view 0] + 12 * $scale : $die_x1 + 12 * $scale}]
  set y [expr {$die_y1 - 10 * $scale - ($index % $rows) * $step}]
  gui::add_label $x $y $text "left center" $colour
  incr index
}

# Give the die size below the legend
gui::add_label [expr {$die_x1 + 12 * $scale}] [expr {$die_y0 + 10 * $scale}] \
  [format "%.2f x %.2f um" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]] "left center" $outline_colour 9

# Write the die
set file [file rootname $picture_file]_die[file extension $picture_file]
save_image -area $die_view -width $picture_width $file
puts "picture: wrote $file of [join [lmap value $die_view {format %.1f $value}] " "] um"
