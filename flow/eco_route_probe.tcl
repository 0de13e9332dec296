# Incremental routing probe of an ECO

source [file dirname [info script]]/common.tcl
set start_time [clock milliseconds]
set patched_def [setting_from_env FLOW_ECO_DEF $result_dir/7_patch.def]
set patched_db [setting_from_env FLOW_ECO_DB {}]
set changed_file [setting_from_env FLOW_ECO_NETS $result_dir/changed_nets.txt]
set probe_report [setting_from_env FLOW_PROBE_REPORT $report_dir/route_probe.txt]
set route_changed [setting_from_env FLOW_PROBE_ROUTE 1]
set disturbed_name [setting_from_env FLOW_PROBE_DISTURB {}]
set layout [expr {$patched_db ne "" ? $patched_db : $patched_def}]
foreach file [list $layout $changed_file] {
  if {![file exists $file]} {
    fail "no file $file"
  }
}
file delete $probe_report [file rootname $probe_report]_nets.txt

proc elapsed {} {
  global start_time
  return [expr {([clock milliseconds] - $start_time) / 1000.0}]
}

# Print a summary line and keep it for the report
set report_lines {}
proc say {text} {
  puts "route probe: $text"
  lappend ::report_lines $text
}

proc write_report {} {
  global probe_report report_lines
  set handle [open $probe_report w]
  puts $handle [join $report_lines "\n"]
  close $handle
  puts "route probe: wrote $probe_report"
}

# Read the patched layout
# The database keeps the dont_touch marks, which the DEF drops.
if {$patched_db ne ""} {
  read_db $patched_db
} else {
  read_physical_libraries
  read_def $patched_def
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
say "read $layout, nets of $changed_file"

# Read the changed nets
set handle [open $changed_file]
set changed_nets {}
set changed_names {}
foreach line [split [read $handle] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match #* $name]} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "changed net $name of $changed_file is not in $layout"
  }
  lappend changed_nets $net
  dict set changed_names $name 1
}
close $handle
if {[llength $changed_nets] == 0} {
  fail "$changed_file lists no net"
}

# Name the cut layer of a via
set cut_layers {}
proc cut_layer {via} {
  global cut_layers
  set name [$via getName]
  if {![dict exists $cut_layers $name]} {
    set found via
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
        set found [$layer getName]
      }
    }
    dict set cut_layers $name $found
  }
  return [dict get $cut_layers $name]
}

# List a net's wire and via shapes, each led by its layer
proc net_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      set box "[$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes "[cut_layer $via] [$via getName] $box"
      } else {
        lappend shapes "[[$shape getTechLayer] getName] $box"
      }
    }
  }
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      set corners "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend shapes "[cut_layer $via] [$via getName] $corners special"
      } else {
        lappend shapes "[[$box getTechLayer] getName] $corners special"
      }
    }
  }
  return [lsort $shapes]
}

# Record every other net's wiring
set before {}
set shape_count 0
foreach net [$block getNets] {
  if {![dict exists $changed_names [$net getName]]} {
    set shapes [net_shapes $net]
    dict set before [$net getName] $shapes
    incr shape_count [llength $shapes]
  }
}
set instance_count [llength [$block getInsts]]
set held_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend held_nets [$net getName]
  }
}
say "[llength $changed_nets] changed nets, [dict size $before] other nets with $shape_count shapes,\
  [llength $held_nets] dont_touch nets ([elapsed] s)"
if {[llength $held_nets] > 0} {
  lappend report_lines "  dont_touch: [lrange $held_nets 0 19]"
}

# Route the changed nets incrementally, dropping any wire they still have
proc route_incremental {nets} {
  global drc_report route_end_iteration
  global_route -start_incremental
  set dropped 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr dropped
    }
  }
  global_route -end_incremental
  say "global route: [llength $nets] nets, $dropped wires dropped ([elapsed] s)"
  file delete $drc_report
  utl::teeStringBegin
  set status [catch {detailed_route -output_drc $drc_report -droute_end_iter $route_end_iteration -verbose 1} message]
  set log [utl::teeStringEnd]
  return [list $status $message $log]
}

# Find the nets of the pins that the router found no access point for
proc access_failures {log} {
  global block
  set lines [regexp -all -inline -line -nocase {^.*access point.*$} $log]
  set nets {}
  foreach line $lines {
    foreach name [regexp -all -inline {\S+} $line] {
      set name [string trim $name {.,;:()'"}]
      set net [$block findNet $name]
      if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $name -> instance pin]} {
        set inst [$block findInst $instance]
        if {$inst ne "NULL"} {
          set iterm [$inst findITerm $pin]
          if {$iterm ne "NULL"} {
            set net [$iterm getNet]
          }
        }
      }
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  return [list $lines $nets]
}

set drc_report $report_dir/route_probe_drc.rpt
set problems {}
set route_status 0
set route_log ""
set access_nets {}
if {$route_changed} {
  set_layers
  lassign [route_incremental $changed_nets] route_status message route_log
  lassign [access_failures $route_log] access_lines access_nets
  set other_access {}
  foreach net $access_nets {
    if {![dict exists $changed_names [$net getName]]} {
      lappend other_access $net
    }
  }
  if {[llength $access_lines] > 0} {
    say "[llength $access_lines] lines on pin access ([elapsed] s), on [llength $access_nets] nets,\
      [llength $other_access] of them not changed"
    foreach line [lrange $access_lines 0 19] {
      lappend report_lines "  $line"
    }
  }

  # Route again once with the wires of those nets dropped too
  # The router can stop on a pin without an access point on a net that was
  # not changed. Those nets are routed anew and count as changed by the router.
  if {$route_status != 0 && [llength $other_access] > 0} {
    say "detailed routing stopped: $message"
    say "routing again with the wires of [llength $other_access] more nets dropped"
    lassign [route_incremental $other_access] route_status message route_log
    set access_lines [lindex [access_failures $route_log] 0]
    if {[llength $access_lines] > 0} {
      say "[llength $access_lines] lines on pin access in the second route"
      foreach line [lrange $access_lines 0 19] {
        lappend report_lines "  $line"
      }
    }
  }
  if {$route_status != 0} {
    say "detailed routing stopped: $message ([elapsed] s)"
    lappend problems "detailed routing stopped"
  } else {
    say "detailed route done ([elapsed] s)"
  }
} else {
  say "routing left out"
}

# Count the changed nets that have wiring now
set routed 0
set unrouted {}
foreach net $changed_nets {
  set pins [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      incr pins
    }
  }
  if {[$net getWire] ne "NULL"} {
    incr routed
  } elseif {$pins >= 2} {
    lappend unrouted [$net getName]
  }
}
say "nets routed: $routed of [llength $changed_nets] changed nets, [llength $unrouted] with two or more pins unrouted"
if {[llength $unrouted] > 0} {
  lappend report_lines "  unrouted: [lrange $unrouted 0 19]"
}

# Count the router's violations from its last check and from its report
if {$route_changed} {
  set counts [regexp -all -inline {Number of violations = (\d+)} $route_log]
  set violations [expr {[llength $counts] > 0 ? [lindex $counts end] : "unknown"}]
  set listed unknown
  set by_type {}
  set with_changed 0
  if {[file exists $drc_report]} {
    set handle [open $drc_report]
    set text [read $handle]
    close $handle
    set listed [regexp -all -line {^\s*violation type} $text]
    foreach {- type} [regexp -all -inline -line {^\s*violation type: (.*)$} $text] {
      dict incr by_type [string trim $type]
    }
    foreach {- line} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
      foreach source [regexp -all -inline {\S+} $line] {
        if {[string match net:* $source] && [dict exists $changed_names [string range $source 4 end]]} {
          incr with_changed
          break
        }
      }
    }
  }
  say "router violations: $violations at the last check, $listed in $drc_report,\
    $with_changed of them on changed nets"
  if {$violations eq "unknown" && $route_status == 0} {
    lappend problems "the router's violation count was not found in its output"
  }
  if {[dict size $by_type] > 0} {
    lappend report_lines "  by type: $by_type"
  }
  set added [expr {[llength [$block getInsts]] - $instance_count}]
  say "cells added by the router: $added"
}

# Drop one other net's wire, to show that the comparison sees it
if {$disturbed_name ne ""} {
  set disturbed NULL
  if {$disturbed_name eq "1"} {
    foreach name [lsort [dict keys $before]] {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        set disturbed $net
        break
      }
    }
  } else {
    set disturbed [$block findNet $disturbed_name]
  }
  if {$disturbed eq "NULL" || [$disturbed getWire] eq "NULL"} {
    fail "no routed net $disturbed_name to disturb"
  }
  odb::dbWire_destroy [$disturbed getWire]
  say "disturbed: the wire of [$disturbed getName] dropped before the comparison"
}

# Compare every other net's wiring with the input, layer by layer
set layer_order {}
foreach layer [$tech getLayers] {
  lappend layer_order [$layer getName]
}
set moved {}
set layer_nets {}
set kinds {}
dict for {name old} $before {
  set net [$block findNet $name]
  set new [expr {$net eq "NULL" ? {} : [net_shapes $net]}]
  if {$new eq $old} {
    continue
  }
  set seen {}
  foreach shape $old {
    dict incr seen $shape
  }
  set gained {}
  foreach shape $new {
    if {[dict exists $seen $shape] && [dict get $seen $shape] > 0} {
      dict incr seen $shape -1
    } else {
      lappend gained $shape
    }
  }
  set lost {}
  dict for {shape count} $seen {
    for {set copy 0} {$copy < $count} {incr copy} {
      lappend lost $shape
    }
  }
  set layers {}
  foreach shape [concat $lost $gained] {
    dict set layers [lindex $shape 0] 1
  }
  set ordered {}
  foreach layer [concat $layer_order [dict keys $layers]] {
    if {[dict exists $layers $layer] && $layer ni $ordered} {
      lappend ordered $layer
    }
  }
  set kind [expr {$net eq "NULL" ? "net removed" : [llength $old] == 0 ? "wire added" :
                  [llength $new] == 0 ? "wire removed" : "wire changed"}]
  dict incr kinds $kind
  foreach layer $ordered {
    dict incr layer_nets $layer
  }
  lappend moved [list $name $kind $ordered $lost $gained]
}
say "other nets changed: [llength $moved] of [dict size $before] ([elapsed] s)"
if {[llength $moved] > 0} {
  say "  kinds: [join [lmap {kind count} $kinds {string cat $kind " " $count}] {, }]"
  set by_layer {}
  foreach layer $layer_order {
    if {[dict exists $layer_nets $layer]} {
      lappend by_layer "$layer [dict get $layer_nets $layer]"
    }
  }
  say "  nets by layer: [join $by_layer {, }]"
  lappend report_lines "first [expr {min(20, [llength $moved])}] changed other nets (name, kind, layers, shapes lost, shapes gained):"
  foreach entry [lrange $moved 0 19] {
    lassign $entry name kind layers lost gained
    lappend report_lines "  $name: $kind on [join $layers {, }], [llength $lost] lost, [llength $gained] gained"
  }
}

# List them all apart, with the shapes lost and gained
set handle [open [file rootname $probe_report]_nets.txt w]
foreach entry $moved {
  lassign $entry name kind layers lost gained
  puts $handle "net $name: $kind on [join $layers {, }]"
  foreach shape $lost {
    puts $handle "  - $shape"
  }
  foreach shape $gained {
    puts $handle "  + $shape"
  }
}
close $handle

say "run time: [elapsed] s"
write_report
if {[llength $problems] > 0} {
  fail "[join $problems {, }], see $probe_report"
}
