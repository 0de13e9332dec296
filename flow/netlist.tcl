# Netlist queries for scan and checks

proc master_matches {inst patterns} {
  return [name_matches [[$inst getMaster] getName] $patterns]
}

proc name_matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc is_port {object} {
  return [string match *_dbBTerm $object]
}

proc is_flop {inst} {
  return [master_matches $inst $::flop_masters]
}

proc is_clock_gate {inst} {
  return [master_matches $inst $::clock_gate_masters]
}

# A buffer or inverter: one signal input, one signal output, no state
proc is_repeater {inst} {
  if {[is_flop $inst] || [is_clock_gate $inst] || [[$inst getMaster] isBlock]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT {incr inputs}
      OUTPUT {incr outputs}
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc repeater_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

# Follow a net back through buffers and inverters to its driver
proc trace_back {net} {
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "" || [is_port $driver] ||
        ![is_repeater [$driver getInst]]} {
      return $driver
    }
    set net [[repeater_input [$driver getInst]] getNet]
  }
  return ""
}

# Follow a net forward through buffers and inverters to its loads
proc trace_forward {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

# The clock port behind a clock pin, and whether a clock gate lies between
proc clock_source {iterm} {
  set gated 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    if {[is_port $driver]} {
      return [list [$driver getName] $gated]
    }
    set inst [$driver getInst]
    if {[is_clock_gate $inst]} {
      set gated 1
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $inst]} {
      set net [[repeater_input $inst] getNet]
    } else {
      break
    }
  }
  return [list "" $gated]
}

# A synchronizer's first stage is named so, or samples another clock's flop
# or an asynchronous input
proc is_first_stage {inst source domain} {
  if {[name_matches [$inst getName] $::first_stage_names]} {
    return 1
  }
  if {$source eq ""} {
    return 0
  }
  if {[is_port $source]} {
    return [expr {[$source getName] in $::asynchronous_inputs}]
  }
  set driver [$source getInst]
  return [expr {[is_flop $driver] &&
    [dict get $domain [$driver getName]] ne [dict get $domain [$inst getName]]}]
}

# Ports of an edge, group by group, each group in port order with bits
# ascending. A name given in full wins over a wildcard of another group.
proc edge_pin_order {groups} {
  set block [ord::get_db_block]
  set exact [lsearch -all -inline -not [concat {*}$groups] {*[*?]*}]
  set names {}
  foreach group $groups {
    set members {}
    set bases {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      foreach pattern $group {
        if {[string match $pattern $name] && ($pattern eq $name || $name ni $exact)} {
          regexp {^([^\[]*)(?:\[(\d+)\])?$} $name -> base bit
          if {![dict exists $bases $base]} {
            dict set bases $base [dict size $bases]
          }
          lappend members [list [dict get $bases $base] [expr {$bit eq "" ? -1 : $bit}] $name]
        }
      }
    }
    if {[llength $members] == 0} {
      fail "no port matches $group"
    }
    foreach member [lsort -index 0 -integer [lsort -index 1 -integer $members]] {
      lappend names [lindex $member 2]
    }
  }
  return $names
}

# Ports that a net reaches through buffers and inverters
proc trace_forward_ports {net} {
  set ports {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $ports
}

# The first flops that a net reaches through logic, forward or back
proc registers_after {net {limit 5000}} {
  return [registers_across $net after $limit]
}

proc registers_before {net {limit 5000}} {
  return [registers_across $net before $limit]
}

proc registers_across {net direction limit} {
  set found [dict create]
  set seen [dict create]
  set pending [list $net]
  while {[llength $pending] > 0 && [dict size $seen] < $limit} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$direction eq "after" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      if {[is_flop $inst]} {
        dict set found [$inst getName] $inst
        continue
      }
      if {[[$inst getMaster] isBlock] || [is_clock_gate $inst] || [dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      foreach other [$inst getITerms] {
        if {$direction eq "after" ? [$other isOutputSignal] : [$other isInputSignal]} {
          lappend pending [$other getNet]
        }
      }
    }
  }
  return [dict values $found]
}

# Clock arrival at a pin for a rising edge of core_clk, midway between early
# and late, in ps; empty if the clock does not reach it
proc clock_arrival {pin corner {clock core_clk}} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Clock pins of core_clk's sinks in groups: registers behind no clock gate,
# registers behind one, the port registers among the first, the gates and
# the macros
proc clock_sink_groups {} {
  set block [ord::get_db_block]
  set groups [dict create ungated {} gated {} ports {} gates {} macros {}]
  set ports [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL" ||
        ![name_matches [$bterm getName] $::port_register_patterns]} {
      continue
    }
    set found [expr {[$bterm getIoType] eq "INPUT" ? [registers_after [$bterm getNet] 200] : [registers_before [$bterm getNet] 200]}]
    foreach inst $found {
      dict set ports [$inst getName] 1
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
      foreach pin {rclk wclk} {
        dict lappend groups macros $name/$pin
      }
    } elseif {[is_clock_gate $inst]} {
      if {[lindex [clock_source [$inst findITerm CLK]] 0] eq "core_clk"} {
        dict lappend groups gates $name/CLK
      }
    } elseif {[is_flop $inst]} {
      lassign [clock_source [$inst findITerm CLK]] port gated
      if {$port ne "core_clk"} {
        continue
      }
      dict lappend groups [expr {$gated ? "gated" : "ungated"}] $name/CLK
      if {[dict exists $ports $name]} {
        dict lappend groups ports $name/CLK
      }
    }
  }
  return $groups
}

# Report the clock arrivals of each group at each corner against the mean
# of all registers, which is what port delays count from
proc report_clock_arrivals {file} {
  global corners
  set groups [clock_sink_groups]
  set report [open $file w]
  foreach corner [dict keys $corners] {
    set times [dict create]
    dict for {group pins} $groups {
      dict set times $group {}
      foreach pin $pins {
        set time [clock_arrival [get_pins $pin] $corner]
        if {$time ne ""} {
          dict lappend times $group $time
        }
      }
    }
    set registers [concat [dict get $times ungated] [dict get $times gated]]
    set register_mean [mean $registers]
    puts $report [format "%s: %d registers, mean arrival %.1f ps" $corner [llength $registers] $register_mean]
    foreach group {ungated gated ports gates macros} {
      set values [dict get $times $group]
      if {[llength $values] == 0} {
        continue
      }
      set line [format "clock %-5s %-8s %5d pins, mean %+6.1f, from %+6.1f to %+6.1f ps against the register mean" \
        $corner $group [llength $values] [expr {[mean $values] - $register_mean}] \
        [expr {[tcl::mathfunc::min {*}$values] - $register_mean}] \
        [expr {[tcl::mathfunc::max {*}$values] - $register_mean}]]
      puts $report $line
      puts $line
    }
  }
  close $report
}

# Connect the scan enable of each flop and clock gate on a tile net to the
# nearest tile buffer, because the tree builder and the repairs move them
# after the tree of the scan enable was built
# Count the inverters between the scan enable port and a net, or give -1
# where the path leaves the buffers and inverters or reaches another port
proc scan_enable_inversions {net} {
  set inversions 0
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return -1
    }
    if {[is_port $driver]} {
      return [expr {[$driver getName] eq $::scan_enable_port ? $inversions : -1}]
    }
    if {![is_repeater [$driver getInst]]} {
      return -1
    }
    if {[string match INV* [[[$driver getInst] getMaster] getName]]} {
      incr inversions
    }
    set net [[repeater_input [$driver getInst]] getNet]
  }
  return -1
}

proc rehome_scan_enables {} {
  set block [ord::get_db_block]
  set buffers {}
  set skipped 0
  foreach inst [$block getInsts] {
    if {[string match scan_enable_tile_* [$inst getName]]} {
      # Repair may rebuild the enable's tree with inverters, so that a tile
      # buffer's net carries the enable inverted: no pin is moved onto it.
      set net [[$inst findITerm Y] getNet]
      set inversions [scan_enable_inversions $net]
      if {$inversions < 0 || $inversions % 2} {
        incr skipped
        continue
      }
      lassign [$inst getLocation] x y
      lappend buffers [list $x $y $net]
    }
  }
  if {$skipped} {
    puts "scan enable: $skipped tile buffer nets skipped, which carry the enable inverted or from elsewhere"
  }
  set moved 0
  foreach buffer $buffers {
    foreach iterm [[lindex $buffer 2] getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] ne "SE" || !([is_flop $inst] || [is_clock_gate $inst])} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      set nearest ""
      foreach candidate $buffers {
        lassign $candidate bx by net
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$nearest eq "" || $distance < $best} {
          set nearest $net
          set best $distance
        }
      }
      if {$nearest ne [$iterm getNet]} {
        $iterm disconnect
        $iterm connect $nearest
        incr moved
      }
    }
  }
  puts "scan enable: $moved pins moved to a nearer tile buffer"
}
