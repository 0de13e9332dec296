# Stand-alone constraints of one mode of exu

source [file dirname [info script]]/views.tcl
set mode $::env(VIEWS_MODE)
set revision $::env(VIEWS_REVISION)
set source_sdc $::env(VIEWS_SDC)
set helper [setting_from_env VIEWS_SDC_HELPER /opt/signoff/sdc.tcl]
set sdc_file $view_dir/exu_$mode.sdc
set processes {SS TT FF}

# Read every corner at once, so that the pin is the one nearest the mean at all three.
# The reference comes from the sign-off's own helper file, which is not handed off.
define_corners {*}$processes
foreach process $processes {
  read_corner_libraries $process $process
}
read_db $database_dir/final.odb
read_spef $database_dir/final.spef
set ::clock_tree_built 1

# Put a recorder around at_mean_arrival after every source of the helper,
# which defines the proc anew each time
set reference_calls {}
set recorder_body {
  set words [::helper_at_mean_arrival {*}$args]
  lappend ::reference_calls [lindex $args 0] $words
  return $words
}
proc wrap_at_mean_arrival {args} {
  if {[info procs ::at_mean_arrival] eq "" || [info body ::at_mean_arrival] eq $::recorder_body} {
    return
  }
  catch {rename ::helper_at_mean_arrival {}}
  rename ::at_mean_arrival ::helper_at_mean_arrival
  proc ::at_mean_arrival {args} $::recorder_body
}
trace add execution source leave wrap_at_mean_arrival

read_sdc $source_sdc
trace remove execution source leave wrap_at_mean_arrival

# The reference of each clock as literal words
set references [dict create]
foreach {clock words} $reference_calls {
  if {[llength $words] != 4 || [lindex $words 0] ne "-clock" || [lindex $words 2] ne "-reference_pin"} {
    fail "at_mean_arrival $clock gave '$words', not a clock and a reference pin"
  }
  set pin [lindex $words 3]
  set name [get_full_name $pin]
  if {[regexp {[\s\{\}\\]} $name]} {
    fail "the reference pin of $clock, '$name', cannot stand in braces"
  }
  # The name alone must find the same pin again
  set found [get_pins -quiet $name]
  if {[llength $found] != 1 || [get_full_name [lindex $found 0]] ne $name} {
    fail "the reference pin name $name does not find that pin again"
  }
  set literal [list -clock [get_name [lindex [get_clocks [lindex $words 1]] 0]] -reference_pin $name]
  if {[dict exists $references $clock] && [dict get $references $clock] ne $literal} {
    fail "at_mean_arrival $clock gave two references, [dict get $references $clock] and $literal"
  }
  dict set references $clock $literal
}
if {[dict size $references] == 0} {
  fail "[file tail $source_sdc] calls no at_mean_arrival"
}

# The clock arrival at each reference and the mean at each corner, in the
# helper's own terms: midway between early and late arrival of the rise
proc pin_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    fail "no arrival of $clock at [get_full_name $pin] at $corner"
  }
  return [expr {($early + $late) / 2}]
}
set notes [dict create]
dict for {clock literal} $references {
  set pin [get_pins [lindex $literal 3]]
  set figures {}
  foreach process $processes {
    set mean [mean_clock_arrival $clock $process]
    set arrival [pin_arrival $pin $clock $process]
    lappend figures [format "%+.2f at %s (%s%.1f)" [expr {$arrival - $mean}] $process \
      [expr {[llength $figures] == 0 ? "mean " : ""}] $mean]
  }
  dict set notes $clock [join $figures ", "]
  puts "views: $mode $clock reference [lindex $literal 3], its clock arrival from the mean in ps [join $figures {, }]"
}

# Read the constraints with every project file that they source written in
# place, and the helper's source line kept for the step below
set helper_path [file normalize $helper]
proc constraint_lines {file} {
  global helper_path
  set handle [open $file]
  set lines [split [read -nonewline $handle] "\n"]
  close $handle
  set result {}
  foreach line $lines {
    if {[regexp {^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$} $line -> name]} {
      set included [file join [file dirname $file] $name]
      lappend result "# Constraints of $included"
      lappend result {*}[constraint_lines $included]
      lappend result "# End of $included"
      continue
    }
    lappend result $line
  }
  return $result
}
set lines [constraint_lines $source_sdc]
set text {}
lappend text "# Hand-off constraints of exu, $mode mode, revision $revision, written by make views"
lappend text "# (flow/views_resolve_sdc.tcl) from $source_sdc. They stand alone: the reference"
lappend text "# of the port delays is resolved to the block's own register clock pins."
lappend text ""
set replaced_source 0
set replaced_calls 0
foreach line $lines {
  if {[regexp {^\s*source\s+(\S+)\s*$} $line -> file] && [file normalize $file] eq $helper_path} {
    lappend text "# The reference of each clock below is the register clock pin nearest the mean clock"
    lappend text "# arrival at [join [lrange $processes 0 end-1] {, }] and [lindex $processes end], as at_mean_arrival of $helper"
    lappend text "# found it on the routed layout $database_dir/final.odb with final.spef."
    incr replaced_source
    continue
  }
  set comments {}
  foreach {call clock} [regexp -all -inline {\[\s*at_mean_arrival\s+(\S+?)\s*\]} $line] {
    if {![dict exists $references $clock]} {
      fail "[file tail $source_sdc] calls '$call', which the read did not reach"
    }
    set line [string map [list $call "\{[dict get $references $clock]\}"] $line]
    lappend comments "# $clock: the pin's clock arrival from the mean in ps [dict get $notes $clock]"
    incr replaced_calls
  }
  lappend text {*}$comments $line
}
if {$replaced_source == 0} {
  fail "[file tail $source_sdc] has no line 'source $helper' to replace"
}

# Nothing may stay that needs the helper or any other outside file
set problems {}
set number 0
foreach line $text {
  incr number
  if {[regexp {^\s*#} $line]} {
    continue
  }
  if {[regexp {(^|[;\[\{]|\s)(source|at_mean_arrival|mean_clock_arrival)(\s|\]|$)} $line -> - word]} {
    lappend problems "line $number: $line"
  }
}
if {[llength $problems] > 0} {
  foreach problem $problems {
    puts "  $problem"
  }
  fail "exu_$mode.sdc would still need a file outside the views ([llength $problems] line(s))"
}

set handle [open $sdc_file.tmp w]
puts $handle [join $text "\n"]
close $handle
file rename -force $sdc_file.tmp $sdc_file
puts "views: wrote $sdc_file, stand-alone: the source of $helper and $replaced_calls at_mean_arrival call(s) replaced by\
  [join [lmap {clock literal} $references {lindex $literal 3}] { and }]"
