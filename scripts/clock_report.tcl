# Clock arrival report of the final layout

source [file dirname [info script]]/../flow/common.tcl
source [file dirname [info script]]/../flow/netlist.tcl

set corner [setting_from_env CHECK_CORNER slow]
set database [setting_from_env CHECK_DB $result_dir/final.odb]
set parasitics [setting_from_env CHECK_SPEF $result_dir/final.spef]
set port_inputs {op0_* op1_* ld_* cfg_req cfg_write cfg_addr* cfg_wdata* scan_in*}
set port_outputs {op_stall st_* br_* cfg_ack cfg_rdata* scan_out*}
set macro_lead_plan {slow 50 fast 30}
set clock_names {core_clk cfg_clk}

if {![dict exists $corners $corner]} {
  fail "corner $corner is none of [dict keys $corners]"
}
foreach file [list $database $parasitics] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}

# Read one corner with the extracted parasitics
set corners [dict create $corner [dict get $corners $corner]]
read_libraries
read_db $database
set ::clock_tree_built 1
read_constraints [lindex $sdc_files 0]

# Stop on parasitics of another layout, which the reader only warns about
utl::teeStringBegin
read_spef $parasitics
set warnings [regexp -all -line -inline {^.*WARNING.*$} [utl::teeStringEnd]]
if {[llength $warnings] > 0} {
  fail "[llength $warnings] warning(s) in reading $parasitics, first: [lindex $warnings 0]"
}
puts "clock-report: $database with $parasitics at $corner ([dict get $corners $corner])"

# Take the arrival of the rising edge at each clock pin of the registers
# and macros, midway between early and late
set block [ord::get_db_block]
set arrival [dict create]
set gated [dict create]
set macro_pins [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[is_flop $inst]} {
    set pins [list [$inst findITerm CLK]]
  } elseif {[[$inst getMaster] isBlock]} {
    set pins [list [$inst findITerm rclk] [$inst findITerm wclk]]
  } else {
    continue
  }
  foreach iterm $pins {
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      fail "$name has an unconnected clock pin"
    }
    lassign [clock_source $iterm] port through_gate
    if {$port ni $clock_names} {
      fail "$name is clocked from '$port', not from a clock port"
    }
    set pin [sta::db_to_sta_pin $iterm]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6 || abs($early) > 1e6} {
      fail "$name/[[$iterm getMTerm] getName] has no clock arrival ($early, $late)"
    }
    set time [expr {($early + $late) / 2.0}]
    if {[is_flop $inst]} {
      dict lappend arrival $port $name $time
      dict set gated $name $through_gate
    } else {
      dict lappend macro_pins $port "$name/[[$iterm getMTerm] getName]" $time
    }
  }
}

# Find the registers on port paths
set port_registers [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  if {[name_matches [$bterm getName] $port_inputs]} {
    foreach inst [registers_after $net] {
      dict set port_registers [$inst getName] 1
    }
  }
  if {[name_matches [$bterm getName] $port_outputs]} {
    foreach inst [registers_before $net] {
      dict set port_registers [$inst getName] 1
    }
  }
}

proc spread {times} {
  set count [llength $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
  return [list $count [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}

# Report each clock
set misses 0
foreach clock $clock_names {
  if {![dict exists $arrival $clock]} {
    fail "no register is clocked by $clock"
  }
  set all {}
  set behind_gates {}
  set at_ports {}
  foreach {name time} [dict get $arrival $clock] {
    lappend all $time
    if {[dict get $gated $name]} {
      lappend behind_gates $time
    }
    if {[dict exists $port_registers $name]} {
      lappend at_ports $time
    }
  }
  lassign [spread $all] count low mean high
  puts [format "clock-report: %s: %d registers, insertion delay min %.1f mean %.1f max %.1f ps, skew %.1f ps" \
    $clock $count $low $mean $high [expr {$high - $low}]]
  if {[llength $behind_gates] > 0} {
    lassign [spread $behind_gates] gate_count gate_low gate_mean gate_high
    puts [format "clock-report: %s: %d registers behind clock gates, %.1f to %.1f ps, skew %.1f ps" \
      $clock $gate_count $gate_low $gate_high [expr {$gate_high - $gate_low}]]
  } else {
    puts "clock-report: $clock: no register behind a clock gate"
  }

  # Report the port registers only, because sign-off judges their window
  if {[llength $at_ports] == 0} {
    fail "no port register found on $clock"
  }
  lassign [spread $at_ports] port_count port_low port_mean port_high
  set period [get_property [get_clocks $clock] period]
  puts [format "clock-report: %s: %d port registers, %+.1f to %+.1f ps from the mean of all registers (sign-off window: 5%% of the period, %.1f ps, or 30 ps)" \
    $clock $port_count [expr {$port_low - $mean}] [expr {$port_high - $mean}] [expr {0.05 * $period}]]

  # Hold the macros ahead of the register mean, as the clock plan has them
  if {[dict exists $macro_pins $clock]} {
    set late_macros {}
    set offsets {}
    foreach {name time} [dict get $macro_pins $clock] {
      lappend offsets [expr {$time - $mean}]
      if {$time >= $mean} {
        lappend late_macros $name
      }
    }
    puts [format "clock-report: %s: %d macro clock pins, %+.1f to %+.1f ps from the register mean (plan: about -%d ps)" \
      $clock [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] \
      [dict get $macro_lead_plan $corner]]
    if {[llength $late_macros] > 0} {
      puts "MISS: [llength $late_macros] macro clock pins are not ahead of the registers: [lrange $late_macros 0 3]"
      incr misses
    }
  }
}
if {[dict size $macro_pins] == 0} {
  fail "no macro clock pin found"
}

if {$misses > 0} {
  fail "clock arrival at $corner misses the plan"
}
puts "PASS: clock arrival at $corner"
