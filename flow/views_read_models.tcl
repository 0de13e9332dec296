# Read back the timing models of exu

source [file dirname [info script]]/views.tcl
set processes {SS TT FF}
read_lef $tech_lef
read_lef $view_dir/exu.lef
define_corners {*}$processes
foreach process $processes {
  read_liberty -corner $process $view_dir/exu_$process.lib
}

# Place one instance of the block in a parent
set parent_file $view_dir/logs/parent.v
set handle [open $parent_file w]
puts $handle "module ${design_top}_parent ();\n  $design_top u_block ();\nendmodule"
close $handle
read_verilog $parent_file
link_design ${design_top}_parent

# Match the abstract's signal pins against each model's
set master [[ord::get_db] findMaster $design_top]
set lef_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    lappend lef_pins [$mterm getName]
  }
}
foreach process $processes {
  set lib_pins [lsort [lmap pin [get_lib_pins exu_$process/$design_top/*] {get_name $pin}]]
  set missing [lmap name $lef_pins {expr {$name in $lib_pins ? [continue] : $name}}]
  set extra [lmap name $lib_pins {expr {$name in $lef_pins ? [continue] : $name}}]
  if {[llength $missing] > 0 || [llength $extra] > 0} {
    fail "exu_$process.lib lacks the abstract's pins {[lrange $missing 0 4]} and adds {[lrange $extra 0 4]}"
  }
}
puts "views: the three models have the [llength $lef_pins] pins of the abstract"

# Report each arc per corner, the later edge of each pair
proc arc_delays {from to} {
  utl::teeStringBegin
  report_edges -from u_block/$from -to u_block/$to
  set text [utl::teeStringEnd]
  set arcs [dict create]
  set role ""
  foreach line [split $text "\n"] {
    if {[regexp {^\S+ -> \S+ (.+)$} $line -> role]} {
      continue
    }
    if {$role ne "" && [regexp {^\s+\S+ -> \S+ (\S+)$} $line -> values]} {
      set delays [expr {[dict exists $arcs $role] ? [dict get $arcs $role] : {}}]
      set index 0
      foreach {early late} [split $values :] {
        set delay [expr {max($early, $late)}]
        if {[llength $delays] <= $index} {
          lappend delays $delay
        } else {
          lset delays $index [expr {max([lindex $delays $index], $delay)}]
        }
        incr index
      }
      dict set arcs $role $delays
    }
  }
  return $arcs
}

# Clock-to-output delays and the clocks' period and pulse width checks must
# fall from SS to TT to FF, or a model was written with another corner's delays
set arcs {
  core_clk core_clk
  cfg_clk cfg_clk
  core_clk br_target[0]
  core_clk st_data[0]
  core_clk op_stall
  cfg_clk cfg_ack
  core_clk op0_data[0]
  core_clk ld_data[0]
  cfg_clk cfg_wdata[0]
}
set failed 0
foreach {from to} $arcs {
  dict for {role delays} [arc_delays $from $to] {
    set figures [lmap process $processes delay $delays {format "%s %.1f" $process $delay}]
    puts "liberty: $from to $to ($role): [join $figures {, }] ps"
    if {$role in {"Reg Clk to Q" period width}} {
      lassign $delays slow typical fast
      if {!($slow > $typical && $typical > $fast)} {
        puts "FAIL: $from to $to ($role) does not fall from SS to TT to FF"
        incr failed
      }
    }
  }
}
if {$failed > 0} {
  fail "$failed arc(s) out of corner order"
}
puts "liberty: exu_SS.lib, exu_TT.lib and exu_FF.lib read, clock-to-output, period and pulse width fall from SS to TT to FF"
