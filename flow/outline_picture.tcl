# Layout picture at a fixed scale

source [file dirname [info script]]/common.tcl
set picture_def [setting_from_env PICTURE_DEF $result_dir/final.def]
set picture_file [setting_from_env PICTURE_FILE $report_dir/outline_layout.png]

# Pixels per um, the same for two outlines that are compared side by side
set picture_scale [setting_from_env PICTURE_SCALE 4.33]

# Mark colours and layers
# The marks go on layers that a placed or routed block leaves empty once its
# wires are dropped, apart from the north pins on M5. The viewer draws the
# layers from the bottom up, so the spares lie over the frames and the die
# outline lies under the pin marks. The outline cannot take a cut layer,
# which the viewer leaves out at this scale.
set spare_layer M9
set spare_colour #ff40ff
set lane_layer M8
set lane_colour #ffd040
set group_layer M7
set group_colour #40e0ff
set pin_layer M6
set pin_colour #ff4060
set outline_layer M5
set outline_colour #c0c0c0
set plate_layer Pad
set plate_colour #000000

# Stop with an error rather than through fail, because the viewer drops the
# status given to exit
proc stop {message} {
  puts "FAIL: $message"
  error $message
}

if {![gui::enabled]} {
  stop "the picture needs the layout viewer, so start the tool with -gui"
}
if {![file exists $picture_def]} {
  stop "no file $picture_def"
}
if {![string is double -strict $picture_scale] || $picture_scale <= 0} {
  stop "PICTURE_SCALE must be a positive number of px per um, not $picture_scale"
}

read_physical_libraries
read_def $picture_def
set block [ord::get_db_block]
set tech [ord::get_db_tech]
puts "picture: read $picture_def"

# Drop the supply grid and the signal wires
# Routed wires would cover the cells at this scale, so a routed block is
# drawn like a placed one.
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
  } elseif {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Sort the macros and the spares by group
set macros {}
set spares {}
set groups {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    continue
  }
  if {![regexp {^spare_tie_(.+)_\d+$} $name -> group] &&
      ![regexp "^spare_(.+)_${master}_\\d+\$" $name -> group]} {
    continue
  }
  lappend spares $inst
  set box [$inst getBBox]
  dict lappend groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $spares] == 0} {
  stop "no spares in $picture_def"
}
if {[llength $macros] == 0} {
  stop "no macros in $picture_def"
}
puts "picture: [llength $macros] macros, [llength $spares] spares in [dict size $groups] groups"

# Size the picture to the die
set die [$block getDieArea]
set die_x0 [dbu_to_um [$die xMin]]
set die_y0 [dbu_to_um [$die yMin]]
set die_x1 [dbu_to_um [$die xMax]]
set die_y1 [dbu_to_um [$die yMax]]
set picture_width [expr {round(($die_x1 - $die_x0) * $picture_scale)}]
set pixel [expr {1.0 / $picture_scale}]

# Draw a box as four bars of the given width in um
proc frame {wire layer x0 y0 x1 y1 width} {
  set line [um $width]
  odb::dbSBox_create $wire $layer $x0 $y0 $x1 [expr {$y0 + $line}] STRIPE
  odb::dbSBox_create $wire $layer $x0 [expr {$y1 - $line}] $x1 $y1 STRIPE
  odb::dbSBox_create $wire $layer $x0 $y0 [expr {$x0 + $line}] $y1 STRIPE
  odb::dbSBox_create $wire $layer [expr {$x1 - $line}] $y0 $x1 $y1 STRIPE
}
set mark_wire [odb::dbSWire_create [odb::dbNet_create $block picture_marks] ROUTED]

# Outline the die, two pixels wide
frame $mark_wire [$tech findLayer $outline_layer] [$die xMin] [$die yMin] [$die xMax] [$die yMax] [expr {2 * $pixel}]

# Box each spare at least six pixels across
# The viewer leaves out shapes under about five pixels across.
set half [um [expr {3 * $pixel}]]
set spare_tech_layer [$tech findLayer $spare_layer]
foreach inst $spares {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  odb::dbSBox_create $mark_wire $spare_tech_layer [expr {min([$box xMin], $x - $half)}] [expr {min([$box yMin], $y - $half)}] \
    [expr {max([$box xMax], $x + $half)}] [expr {max([$box yMax], $y + $half)}] STRIPE
}

# Mark each signal pin, six pixels deep into the die
set pin_tech_layer [$tech findLayer $pin_layer]
set pins 0
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$die xMin] + $half), [$die xMax] - $half)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$die yMin] + $half), [$die yMax] - $half)}]
    odb::dbSBox_create $mark_wire $pin_tech_layer [expr {$x - $half}] [expr {$y - $half}] \
      [expr {$x + $half}] [expr {$y + $half}] STRIPE
    incr pins
  }
}
puts "picture: $pins pins"

# Frame each group
set margin [um [expr {4 * $pixel}]]
set frames {}
dict for {group boxes} $groups {
  set x0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] - $margin}]
  set y0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] - $margin}]
  set x1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] + $margin}]
  set y1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] + $margin}]
  set layer [expr {[string match lane* $group] ? $lane_layer : $group_layer}]
  frame $mark_wire [$tech findLayer $layer] $x0 $y0 $x1 $y1 [expr {2 * $pixel}]
  dict set frames $group [lmap value [list $x0 $y0 $x1 $y1] {dbu_to_um $value}]
  puts "picture: $group framed at [format "%.1f %.1f %.1f %.1f" {*}[dict get $frames $group]] um"
}

# Name each group beside its frame
# Frames of neighbouring groups can lie close, so each name takes the first
# place above, east, west or below its frame that stays clear of the other
# frames and names and of the pin marks. The size of the text is estimated
# from its font size, and a dark plate under it keeps it legible over the
# cells.
set label_size 10
set label_height [expr {1.5 * $label_size * $pixel}]
set gap [expr {3 * $pixel}]
set inset [expr {7 * $pixel}]
set plate_tech_layer [$tech findLayer $plate_layer]
set taken [dict values $frames]
dict for {group box} $frames {
  lassign $box x0 y0 x1 y1
  set width [expr {0.9 * $label_size * [string length $group] * $pixel}]
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set places [list \
    [list $x [expr {$y1 + $gap}] "bottom center" [expr {$x - $width / 2}] [expr {$y1 + $gap}] [expr {$x + $width / 2}] [expr {$y1 + $gap + $label_height}]] \
    [list [expr {$x1 + $gap}] $y "left center" [expr {$x1 + $gap}] [expr {$y - $label_height / 2}] [expr {$x1 + $gap + $width}] [expr {$y + $label_height / 2}]] \
    [list [expr {$x0 - $gap}] $y "right center" [expr {$x0 - $gap - $width}] [expr {$y - $label_height / 2}] [expr {$x0 - $gap}] [expr {$y + $label_height / 2}]] \
    [list $x [expr {$y0 - $gap}] "top center" [expr {$x - $width / 2}] [expr {$y0 - $gap - $label_height}] [expr {$x + $width / 2}] [expr {$y0 - $gap}]]]
  set chosen [lindex $places 0]
  foreach place $places {
    lassign $place label_x label_y anchor lx0 ly0 lx1 ly1
    set clear [expr {$lx0 >= $die_x0 + $inset && $ly0 >= $die_y0 + $inset && $lx1 <= $die_x1 - $inset && $ly1 <= $die_y1 - $inset}]
    foreach other $taken {
      lassign $other ox0 oy0 ox1 oy1
      if {$other ne $box && $lx0 < $ox1 && $ox0 < $lx1 && $ly0 < $oy1 && $oy0 < $ly1} {
        set clear 0
      }
    }
    if {$clear} {
      set chosen $place
      break
    }
  }
  lassign $chosen label_x label_y anchor lx0 ly0 lx1 ly1
  lappend taken [list $lx0 $ly0 $lx1 $ly1]
  odb::dbSBox_create $mark_wire $plate_tech_layer [um $lx0] [um $ly0] [um $lx1] [um $ly1] STRIPE
  set colour [expr {[string match lane* $group] ? $lane_colour : $group_colour}]
  gui::add_label $label_x $label_y $group $anchor $colour $label_size
}

# Show the marks in their colours
foreach {layer colour} [list $spare_layer $spare_colour $lane_layer $lane_colour \
    $group_layer $group_colour $pin_layer $pin_colour $outline_layer $outline_colour $plate_layer $plate_colour] {
  gui::set_display_controls "Layers/$layer" visible true
  gui::set_display_controls "Layers/$layer" color $colour
}

# Write the die alone
save_image -area [list $die_x0 $die_y0 $die_x1 $die_y1] -width $picture_width $picture_file
puts "picture: wrote $picture_file, $picture_width px across [format %.3f [expr {$die_x1 - $die_x0}]] um"
