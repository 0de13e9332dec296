# Read back the LEF abstract of exu

source [file dirname [info script]]/views.tcl
read_lef $tech_lef
read_lef $view_dir/exu.lef

set master [[ord::get_db] findMaster $design_top]
if {$master eq "NULL"} {
  fail "exu.lef holds no macro $design_top"
}
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
puts "views: $design_top is [expr {$width / double($unit)}] x [expr {$height / double($unit)}] um"

# Sort the pins by edge and layer
set problems {}
set counts [dict create north 0 west 0]
set north_pins {}
set west_pins {}
set supply_shapes [dict create]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set kind [$mterm getSigType]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {$kind in {POWER GROUND}} {
        dict incr supply_shapes "$name $layer"
        if {$layer ne $supply_pin_layer} {
          lappend problems "$name has a shape on $layer"
        }
      } elseif {[$box yMax] == $height && $layer eq $north_pin_layer} {
        dict incr counts north
        lappend north_pins [list [$box xMin] $name]
      } elseif {[$box xMin] == 0 && $layer eq $west_pin_layer} {
        dict incr counts west
        lappend west_pins [list [$box yMin] $name]
      } else {
        lappend problems "$name is on $layer off the north ($north_pin_layer) and west ($west_pin_layer) edges"
      }
    }
  }
}
foreach edge {north west} {
  if {[dict get $counts $edge] == 0} {
    lappend problems "no pin on the $edge edge"
  }
}
foreach net {VDD VSS} {
  if {![dict exists $supply_shapes "$net $supply_pin_layer"]} {
    lappend problems "$net has no pin on $supply_pin_layer"
  }
}

# List the blocked layers and check that the signal layers are blocked over the whole block
set blocked [dict create]
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
    dict set blocked $layer whole
  } elseif {![dict exists $blocked $layer]} {
    dict set blocked $layer part
  }
}
set last [string range $signal_layer_max 1 end]
for {set level 1} {$level <= $last} {incr level} {
  if {![dict exists $blocked M$level] || [dict get $blocked M$level] ne "whole"} {
    lappend problems "M$level is not blocked over the whole block"
  }
}
if {[dict exists $blocked $supply_pin_layer]} {
  lappend problems "$supply_pin_layer, the supply pin layer, is blocked"
}
set metals [lsort -dictionary [lsearch -all -inline -regexp [dict keys $blocked] {^M[0-9]+$}]]

set north_pins [lsort -integer -index 0 $north_pins]
set west_pins [lsort -integer -index 0 $west_pins]
puts "views: north edge from [lindex $north_pins 0 1] to [lindex $north_pins end 1], west edge from [lindex $west_pins 0 1] to [lindex $west_pins end 1]"
if {[llength $problems] > 0} {
  foreach problem [lrange $problems 0 9] {
    puts "  $problem"
  }
  fail "[llength $problems] problem(s) in the abstract"
}
set supplies {}
dict for {key count} $supply_shapes {
  lassign $key net layer
  lappend supplies "$net $count shapes on $layer"
}
puts "lef: $design_top [expr {$width / double($unit)}] x [expr {$height / double($unit)}] um,\
  [dict get $counts north] pins north on $north_pin_layer, [dict get $counts west] west on $west_pin_layer,\
  [join $supplies ", "], metal blocked on [join $metals " "]"
