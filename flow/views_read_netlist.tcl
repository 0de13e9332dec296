# Read back the netlist, parasitics and constraints of exu

source [file dirname [info script]]/views.tcl
set sdc_file $::env(VIEWS_SDC)
regexp {exu_(\w+)\.sdc$} $sdc_file -> mode
set mode [setting_from_env VIEWS_MODE $mode]
set signoff_report [setting_from_env VIEWS_SIGNOFF {}]
set signoff_run [setting_from_env VIEWS_SIGNOFF_RUN [file tail [file dirname $signoff_report]]]
set tolerance [setting_from_env VIEWS_SLACK_TOLERANCE 1.0]
read_physical_libraries
read_corner_libraries SS
read_verilog $view_dir/exu.v
link_design $design_top
set instances [llength [[ord::get_db_block] getInsts]]
puts "views: $instances instances linked"

# Stop on a driver of a loaded net that the SPEF leaves without parasitics
proc check_annotation {spef} {
  utl::teeStringBegin
  report_parasitic_annotation -report_unannotated
  set annotation [split [utl::teeStringEnd] "\n"]
  set block [ord::get_db_block]
  set unloaded 0
  set open {}
  foreach line $annotation {
    if {[regexp {^Found ([1-9]\d*) partially} $line -> count]} {
      fail "$count driver(s) have parasitics from [file tail $spef] only in part"
    }
    if {![regexp {^\s+(\S+/\S+)$} $line -> name]} {
      continue
    }
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      lappend open $name
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      incr unloaded
    } else {
      lappend open $name
    }
  }
  if {[llength $open] > 0} {
    fail "[llength $open] loaded net(s) without parasitics from [file tail $spef], such as [lindex $open 0]"
  }
  return $unloaded
}
read_spef $view_dir/exu.spef
set unloaded [check_annotation $view_dir/exu.spef]
puts "views: every loaded net has parasitics ($unloaded unloaded outputs have none)"

# The constraints must stand alone: read them with nothing of the sign-off
# installation defined, and stop on any file that they source
proc outside_definitions {} {
  set found [concat [info commands ::at_mean_arrival] [info commands ::mean_clock_arrival]]
  if {[namespace exists ::clock_arrival]} {
    lappend found ::clock_arrival
  }
  return $found
}
if {[llength [outside_definitions]] > 0} {
  fail "the session defines [outside_definitions] before the constraints are read"
}
set sourced {}
proc note_source {command args} {
  lappend ::sourced [lindex $command end]
}
trace add execution source enter note_source
set ::clock_tree_built 1
read_sdc $sdc_file
trace remove execution source enter note_source
set sourced [lmap file $sourced {expr {[file normalize $file] eq [file normalize $sdc_file] ? [continue] : $file}}]
if {[llength $sourced] > 0} {
  fail "[file tail $sdc_file] sources [join $sourced {, }]"
}
if {[llength [outside_definitions]] > 0} {
  fail "[file tail $sdc_file] defines [outside_definitions]"
}

# Every reference pin that the file names must be in force as read
set handle [open $sdc_file]
set named [lsort -unique [regexp -all -inline {\-reference_pin\s+\{?[^\s\}]+} [read $handle]]]
close $handle
set named [lsort -unique [lmap words $named {string trimleft [lindex [regexp -inline {\S+$} $words] 0] "\{"}]]
set written $view_dir/logs/read_$mode.sdc
write_sdc -digits 6 $written
set handle [open $written]
set port_delays 0
set referenced [dict create]
foreach line [split [read $handle] "\n"] {
  if {![regexp {^set_(input|output)_delay } $line]} {
    continue
  }
  incr port_delays
  if {[regexp {\-reference_pin \[get_pins (?:\{([^\}]+)\}|([^\s\]]+))\]} $line -> braced bare]} {
    dict incr referenced $braced$bare
  }
}
close $handle
foreach pin $named {
  if {![dict exists $referenced $pin]} {
    fail "[file tail $sdc_file] names the reference pin $pin, but no port delay counts from it as read"
  }
}
set references [join [lmap pin [lsort [dict keys $referenced]] {format "%s (%d)" $pin [dict get $referenced $pin]}] ", "]
puts "sdc: [file tail $sdc_file] read without /opt/signoff/sdc.tcl: it sources no file and defines no at_mean_arrival,\
  and [tcl::mathop::+ 0 {*}[dict values $referenced]] of its $port_delays port delays count from\
  [expr {$references eq {} ? {a reference pin} : "the pins $references"}]"

# Time the mode at SS on the routed tree
set setup [expr {[sta::worst_slack -max]}]
set hold [expr {[sta::worst_slack -min]}]
puts "netlist: $instances instances, every loaded net annotated from exu.spef, [file tail $sdc_file] at SS:\
  setup slack [format %.1f $setup] ps, hold slack [format %.1f $hold] ps"

# Compare with the sign-off of the same layout. The sign-off's timer takes
# the inputs of a gate one by one, where the layout tool by default times
# inputs that carry one signal as switching together (11.4 ps more on the
# worst shift path of r16), and it extracts its own parasitics. So the mode
# is timed again, first with inputs one by one, then also on the sign-off's
# parasitics, which leaves the constraints as the only difference.
if {$signoff_report eq ""} {
  puts "signoff: no sign-off report given (VIEWS_SIGNOFF), [file tail $sdc_file] not compared"
  exit 0
}
if {![file exists $signoff_report]} {
  fail "no sign-off report $signoff_report to compare [file tail $sdc_file] with; set VIEWS_SIGNOFF_[file tail $view_dir] to the sign-off run of this layout"
}
set handle [open $signoff_report]
set report [read $handle]
close $handle
proc report_value {key} {
  if {![regexp "\"[string map {. \\.} $key]\":\\s*(\"\[^\"\]*\"|\[-+0-9.eE\]+)" $::report -> value]} {
    fail "$::signoff_report gives no $key"
  }
  return [string trim $value \"]
}
set def_file $database_dir/final.def
set digest [lindex [exec sha256sum $def_file] 0]
if {[report_value $def_file] ne $digest} {
  fail "$signoff_report signed off another $def_file than the one of these views"
}
set verdict [report_value verdict]
set signoff_setup [expr {1000 * [report_value setup_slack_${mode}_SS_ns]}]
set signoff_hold [expr {1000 * [report_value hold_slack_${mode}_SS_ns]}]
set signoff_spef [file dirname $signoff_report]/parasitics/SS.spef
if {![file exists $signoff_spef]} {
  fail "the sign-off run has no parasitics $signoff_spef"
}
# Time a gate's inputs one by one, as the sign-off does
eval $::env(VIEWS_TIMER_SETTING)
set single_setup [expr {[sta::worst_slack -max]}]
set single_hold [expr {[sta::worst_slack -min]}]
read_spef $signoff_spef
check_annotation $signoff_spef
set again_setup [expr {[sta::worst_slack -max]}]
set again_hold [expr {[sta::worst_slack -min]}]
set setup_gap [expr {$again_setup - $signoff_setup}]
set hold_gap [expr {$again_hold - $signoff_hold}]
set within [expr {abs($setup_gap) <= $tolerance && abs($hold_gap) <= $tolerance}]
puts [format "signoff: %s at SS with inputs one by one, on exu.spef: setup slack %.1f ps,\
  hold slack %.1f ps; on the parasitics of sign-off %s: setup slack %.2f ps, hold slack %.2f ps" \
  [file tail $sdc_file] $single_setup $single_hold $signoff_run $again_setup $again_hold]
puts [format "signoff: sign-off %s (%s, %s), %s at SS: setup slack %.2f ps, hold slack %.2f ps;\
  read-back on its parasitics %+.2f and %+.2f ps from it, %s %.1f ps" \
  $signoff_run $signoff_report $verdict $mode $signoff_setup $signoff_hold $setup_gap $hold_gap \
  [expr {$within ? "within" : "outside"}] $tolerance]
if {!$within} {
  fail "[file tail $sdc_file] times the layout of sign-off $signoff_run [format {%+.1f ps in setup and %+.1f ps in hold} $setup_gap $hold_gap] away from the sign-off, more than $tolerance ps"
}
