# Metal-only ECO routing

source [file dirname [info script]]/common.tcl
set start_time [clock milliseconds]
set patched_def [setting_from_env FLOW_ECO_DEF $result_dir/eco_patched.def]
set changed_file [setting_from_env FLOW_ECO_NETS $result_dir/eco_changed_nets.txt]
set routed_def [setting_from_env FLOW_ECO_ROUTED $result_dir/eco_routed.def]
set blocking_file [setting_from_env FLOW_ECO_BLOCKING $result_dir/eco_blocking_nets.txt]
set blocking_margin 0.4
set hold_script [file dirname [info script]]/eco_hold.py
set work_dir $result_dir/eco_route
file mkdir $work_dir
foreach file [list $patched_def $changed_file] {
  if {![file exists $file]} {
    fail "no file $file"
  }
}
puts "eco_route: routing the nets of $changed_file in $patched_def"

proc elapsed {} {
  global start_time
  return [format "%.0f s" [expr {([clock milliseconds] - $start_time) / 1000.0}]]
}

# Read the technology and cells
read_physical_libraries

# Write the layers and vias for the hold script
set tech [ord::get_db_tech]
set handle [open $work_dir/tech.txt w]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    puts $handle "layer [$layer getName] [$layer getWidth] [$layer getSpacing]"
  }
}
foreach via [$tech getVias] {
  puts $handle "via [$via getName] [[$via getBottomLayer] getName] [[$via getTopLayer] getName]"
  foreach box [$via getBoxes] {
    puts $handle "box [$via getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
foreach rule [$tech getNonDefaultRules] {
  foreach layer_rule [$rule getLayerRules] {
    puts $handle "rule [$rule getName] [[$layer_rule getLayer] getName] [$layer_rule getWidth]\
      [$layer_rule getWireExtension] [$layer_rule getSpacing]"
  }
}
close $handle

# Hold every other net as special wiring
# The router moves regular wires to make way, FIXED and dont_touch ones
# too, and leaves only special wiring in place.
if {[catch {exec python3 $hold_script hold $patched_def $changed_file $work_dir/tech.txt $work_dir/held.def} \
       output]} {
  puts $output
  fail "the held layout could not be written"
}
puts $output

# Read the held layout
read_def $work_dir/held.def
set block [ord::get_db_block]
set changed_nets {}
set changed_names {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    lappend changed_nets $net
    dict set changed_names [$net getName] 1
  }
}
set instance_count [llength [$block getInsts]]
puts "eco_route: [llength $changed_nets] nets to route ([elapsed])"

# List the held nets beside the violations that the changed nets are in
# A held net whose wiring on the violation's layer comes within
# blocking_margin of it may close the only ways to the pins there: the list
# lets a further pass route those nets again with the changed ones.
proc write_blocking_nets {report changed_names blocking_file} {
  global blocking_margin
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set margin [expr {round($blocking_margin * $units)}]
  set windows {}
  set entries [regexp -all -inline {srcs:[^\n]*\n[^\n]*bbox = \([^)]*\) - \([^)]*\) on Layer \S+} $report]
  if {[llength $entries] != [regexp -all -line {^\s*violation type} $report]} {
    fail "the router's report holds [llength $entries] readable violations of\
      [regexp -all -line {^\s*violation type} $report]"
  }
  foreach entry $entries {
    if {![regexp {srcs:([^\n]*)\n.*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
            $entry - sources x0 y0 x1 y1 layer]} {
      fail "unread violation in the router's report: $entry"
    }
    set changed 0
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[string match net:* $source] && [dict exists $changed_names [string range $source 4 end]]} {
        set changed 1
      }
    }
    if {$changed} {
      lappend windows [list $layer [expr {round($x0 * $units) - $margin}] [expr {round($y0 * $units) - $margin}] \
                         [expr {round($x1 * $units) + $margin}] [expr {round($y1 * $units) + $margin}]]
    }
  }
  set blocking {}
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        foreach window $windows {
          lassign $window window_layer wx0 wy0 wx1 wy1
          if {$layer eq $window_layer && [$box xMax] >= $wx0 && [$box xMin] <= $wx1 &&
              [$box yMax] >= $wy0 && [$box yMin] <= $wy1} {
            dict set blocking [$net getName] 1
          }
        }
      }
    }
  }
  set handle [open $blocking_file w]
  foreach name [lsort [dict keys $blocking]] {
    puts $handle $name
  }
  close $handle
  puts "eco_route: [llength $windows] violations of the changed nets, [dict size $blocking] held nets\
    within $blocking_margin um of them, listed in $blocking_file"
}

# Route the changed nets
set_layers
if {[catch {global_route -congestion_report_file $report_dir/eco_route_congestion.rpt} message]} {
  fail "global routing stopped: $message"
}
puts "eco_route: global route done ([elapsed])"
set drc_report $report_dir/eco_route_drc.rpt
file delete $drc_report
if {[catch {detailed_route -output_drc $drc_report -droute_end_iter $route_end_iteration -verbose 1} message]} {
  fail "detailed routing stopped: $message"
}
puts "eco_route: detailed route done ([elapsed])"

# Count the router's violations
# Held wiring touches the keep-outs that stand for non-default spacing.
# The router reports that, and it is counted apart, as the real layout has
# no keep-outs and its held wiring is unchanged.
set violations 0
set keep_out_count 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set report [read $handle]
  close $handle
  set violations [regexp -all -line {^\s*violation type} $report]
  foreach {- line} [regexp -all -inline -line {^\s*srcs:(.*)$} $report] {
    set sources [regexp -all -inline {\S+} $line]
    set changed 0
    foreach source $sources {
      if {[string match net:* $source] && [dict exists $changed_names [string range $source 4 end]]} {
        set changed 1
      }
    }
    if {!$changed && [lsearch -glob $sources obstruction*] >= 0} {
      incr keep_out_count
    }
  }
}
set violations [expr {$violations - $keep_out_count}]
puts "eco_route: $violations routing violations, and $keep_out_count of held wiring at keep-outs"
if {$violations > 0} {
  write_blocking_nets $report $changed_names $blocking_file
  fail "$violations routing violations, listed in $drc_report"
}

# Stop on added cells
# Antenna repair may add diodes, which a metal-only change cannot take.
set added [expr {[llength [$block getInsts]] - $instance_count}]
if {$added != 0} {
  fail "the router added $added cells"
}

# Write the changed nets' pin shapes
set handle [open $work_dir/pins.txt w]
foreach net $changed_nets {
  set name [$net getName]
  puts $handle "net $name [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]"
  set pin 0
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      puts $handle "pin $name $pin [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
    }
    incr pin
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $handle "pin $name $pin [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
    incr pin
  }
}
close $handle

# Check the new wiring and splice it into the patched DEF
write_def $work_dir/routed.def
if {[catch {exec python3 $hold_script splice $patched_def $changed_file $work_dir/tech.txt $work_dir/pins.txt \
               $work_dir/routed.def $routed_def} output]} {
  puts $output
  fail "the new wiring is not complete or could not be spliced into $routed_def"
}
puts $output
puts "eco_route: wrote $routed_def ([elapsed])"
