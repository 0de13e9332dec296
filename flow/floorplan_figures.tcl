# Floorplan figures of a routed layout

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/netlist.tcl
set start_db [setting_from_env FLOW_FIGURES_DB $result_dir/final.odb]
read_db $start_db
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# Sort the cells by kind
proc cell_kind {inst} {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    return macro
  }
  if {[string match TAPCELL* $name]} {
    return tap
  }
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    return fill
  }
  if {[string match spare_* [$inst getName]]} {
    return spare
  }
  return logic
}
proc area_of {inst} {
  set box [$inst getBBox]
  expr {[dbu_to_um [box_width $box]] * [dbu_to_um [box_height $box]]}
}
set totals [dict create logic 0.0 spare 0.0 tap 0.0 fill 0.0 macro 0.0]
foreach inst [$block getInsts] {
  set kind [cell_kind $inst]
  dict set totals $kind [expr {[dict get $totals $kind] + [area_of $inst]}]
}
set core_area [expr {[dbu_to_um [box_width $core]] * [dbu_to_um [box_height $core]]}]
puts [format "figures: die %.2f x %.2f um (%.0f um2), core %.2f x %.2f um (%.0f um2)" \
  [dbu_to_um [box_width $die]] [dbu_to_um [box_height $die]] \
  [expr {[dbu_to_um [box_width $die]] * [dbu_to_um [box_height $die]]}] \
  [dbu_to_um [box_width $core]] [dbu_to_um [box_height $core]] $core_area]
dict for {kind area} $totals {
  puts [format "figures: %-6s %8.1f um2 %5.1f%% of the core" $kind $area [expr {100 * $area / $core_area}]]
}

# Find the macro row's channels and gaps, west to east
set macros [lsort -integer -index 1 [lmap inst [macro_instances] {list $inst [[$inst getBBox] xMin]}]]
set row_top 0
foreach entry $macros {
  set row_top [expr {max($row_top, [[[lindex $entry 0] getBBox] yMax])}]
}
set edges [list [$core xMin]]
foreach entry $macros {
  set box [[lindex $entry 0] getBBox]
  lappend edges [$box xMin] [$box xMax]
}
lappend edges [$core xMax]
set regions {}
set index 0
foreach {x0 x1} $edges {
  set kind [expr {$index == 0 || $index == [llength $macros] ? "end" : ($index % 2 ? "channel" : "gap")}]
  lappend regions [list $kind $x0 $x1]
  incr index
}

# Count the cells of each region below the row's top, and those on macro pins
set macro_nets {}
foreach entry $macros {
  foreach iterm [[lindex $entry 0] getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      dict set macro_nets [$iterm getNet] 1
    }
  }
}
puts [format "figures: macro row top at %.2f um, %d macros" [dbu_to_um $row_top] [llength $macros]]
foreach region $regions {
  lassign $region kind x0 x1
  set area 0.0
  set count 0
  set on_pins 0
  set buffers 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[cell_kind $inst] ni {logic spare} || ![box_inside $box $x0 [$core yMin] $x1 $row_top]} {
      continue
    }
    set area [expr {$area + [area_of $inst]}]
    incr count
    if {[is_repeater $inst]} {
      incr buffers
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [dict exists $macro_nets [$iterm getNet]]} {
        incr on_pins
        break
      }
    }
  }
  set room [expr {[dbu_to_um [expr {$x1 - $x0}]] * [dbu_to_um [expr {$row_top - [$core yMin]}]]}]
  puts [format "figures: %-7s x %6.2f to %6.2f um, %3d cells (%3d on macro pins, %3d buffers), %6.1f um2 of %6.1f (%4.1f%%)" \
    $kind [dbu_to_um $x0] [dbu_to_um $x1] $count $on_pins $buffers $area $room [expr {$room > 0 ? 100 * $area / $room : 0}]]
}

# Density of the cells in bands of the core's height above the macro row
set band [um 5.4]
for {set y $row_top} {$y < [$core yMax]} {incr y $band} {
  set area 0.0
  foreach inst [$block getInsts] {
    if {[cell_kind $inst] in {logic spare} && [box_inside [$inst getBBox] [$core xMin] $y [$core xMax] [expr {$y + $band}]]} {
      set area [expr {$area + [area_of $inst]}]
    }
  }
  set top [expr {min($y + $band, [$core yMax])}]
  set room [expr {[dbu_to_um [box_width $core]] * [dbu_to_um [expr {$top - $y}]]}]
  puts [format "figures: band %6.2f to %6.2f um, cells %6.1f um2 of %6.1f (%4.1f%%)" \
    [dbu_to_um $y] [dbu_to_um $top] $area $room [expr {100 * $area / $room}]]
}

# Count the pins of each edge and their pitch
foreach edge {north west} {
  set along {}
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      if {$edge eq "north" && [$box yMax] == [$die yMax]} {
        lappend along [$box xMin]
      } elseif {$edge eq "west" && [$box xMin] == [$die xMin]} {
        lappend along [$box yMin]
      }
    }
  }
  set along [lsort -integer $along]
  puts [format "figures: %s edge %d pins from %.2f to %.2f um, pitch %.3f um" $edge [llength $along] \
    [dbu_to_um [lindex $along 0]] [dbu_to_um [lindex $along end]] \
    [dbu_to_um [expr {([lindex $along end] - [lindex $along 0]) / double([llength $along] - 1)}]]]
}
