# Cell report of the final layout

source [file dirname [info script]]/../flow/common.tcl
source [file dirname [info script]]/../flow/netlist.tcl

set database [setting_from_env CHECK_DB $result_dir/final.odb]
set slvt_limit [setting_from_env CHECK_SLVT_LIMIT 28]
if {![file readable $database]} {
  fail "$database is missing"
}

read_db $database
set block [ord::get_db_block]
puts "cell-report: $database"

proc area {inst} {
  set master [$inst getMaster]
  return [expr {[dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
}

# Count the instances by kind and flavour
set counts [dict create cells 0 taps 0 fill 0 macros 0 buffers 0 inverters 0 clock_buffers 0]
set areas [dict create cells 0.0 taps 0.0 fill 0.0 macros 0.0 buffers 0.0 inverters 0.0]
set flavours [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set type [[$inst getMaster] getType]
  if {[[$inst getMaster] isBlock]} {
    set kind macros
  } elseif {$type eq "CORE_WELLTAP"} {
    set kind taps
  } elseif {$type eq "CORE_SPACER" || [string match DECAP* $master]} {
    set kind fill
  } elseif {[string match CORE* $type]} {
    set kind cells
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
      fail "[$inst getName] is a $master, of no known flavour"
    }
    dict incr flavours $flavour
  } else {
    fail "[$inst getName] is a $master of class $type"
  }
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + [area $inst]}]

  # Count buffers and inverters, and those of the clock trees
  if {$kind eq "cells" && [is_repeater $inst]} {
    set repeater [expr {[string match INV* $master] ? "inverters" : "buffers"}]
    dict incr counts $repeater
    dict set areas $repeater [expr {[dict get $areas $repeater] + [area $inst]}]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        dict incr counts clock_buffers
      }
    }
  }
}
set cells [dict get $counts cells]
if {$cells == 0} {
  fail "no standard cells in $database"
}

# Report the counts and areas
set core [$block getCoreArea]
set core_area [expr {[dbu_to_um [box_width $core]] * [dbu_to_um [box_height $core]]}]
set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
puts [format "cell-report: cells:       %6d, %8.1f um2" $cells [dict get $areas cells]]
puts [format "cell-report: taps:        %6d, %8.1f um2" [dict get $counts taps] [dict get $areas taps]]
puts [format "cell-report: macros:      %6d, %8.1f um2" [dict get $counts macros] [dict get $areas macros]]
puts [format "cell-report: fill:        %6d, %8.1f um2" [dict get $counts fill] [dict get $areas fill]]
puts [format "cell-report: core:        %.2f x %.2f um, %.1f um2" [dbu_to_um [box_width $core]] [dbu_to_um [box_height $core]] $core_area]
puts [format "cell-report: utilization: %.1f%% (cells, taps and macros over the core)" [expr {100 * $used / $core_area}]]
foreach repeater {buffers inverters} {
  puts [format "cell-report: %-12s %6d, %4.1f%% of cells, %7.1f um2" $repeater: [dict get $counts $repeater] \
    [expr {100.0 * [dict get $counts $repeater] / $cells}] [dict get $areas $repeater]]
}
puts [format "cell-report: clock tree:  %6d buffers and inverters on clock nets" [dict get $counts clock_buffers]]
dict for {flavour count} $flavours {
  puts [format "cell-report: %-12s %6d, %4.1f%% of cells" ${flavour}VT: $count [expr {100.0 * $count / $cells}]]
}

# Hold SLVT to its share of the cells
set share [expr {100.0 * [dict get $flavours SL] / $cells}]
if {$share > $slvt_limit} {
  fail [format "SLVT is %.1f%% of cells, over %s%%" $share $slvt_limit]
}
puts [format "PASS: SLVT is %.1f%% of cells, within %s%%" $share $slvt_limit]
