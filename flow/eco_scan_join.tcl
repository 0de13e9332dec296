# Scan chain joins for metal-only changes

source [file dirname [info script]]/netlist.tcl

proc instance_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc manhattan_distance {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

# Follow every chain from its scan input to its scan output, through
# buffers and inverters, and return the clock and flops of each
proc trace_scan_chains {} {
  set block [ord::get_db_block]
  set chains [dict create]
  for {set chain 0} {[$block findBTerm scan_in\[$chain\]] ne "NULL"} {incr chain} {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set flops {}
    set clock ""
    while 1 {
      set next {}
      foreach load [trace_forward $net] {
        if {[[$load getMTerm] getName] eq "SI"} {
          lappend next [$load getInst]
        }
      }
      if {[llength $next] == 0} {
        break
      }
      if {[llength $next] > 1} {
        fail "chain $chain forks after [llength $flops] flops"
      }
      set inst [lindex $next 0]
      if {[lsearch -exact $flops $inst] >= 0} {
        fail "chain $chain runs through [$inst getName] twice"
      }
      set port [lindex [clock_source [$inst findITerm CLK]] 0]
      if {$clock eq ""} {
        set clock $port
      } elseif {$port ne $clock} {
        fail "chain $chain mixes $clock with $port at [$inst getName]"
      }
      lappend flops $inst
      set net [[$inst findITerm QN] getNet]
    }
    if {"scan_out\[$chain\]" ni [trace_forward_ports $net]} {
      fail "chain $chain stops after [llength $flops] flops, short of scan_out\[$chain\]"
    }
    dict set chains $chain [dict create clock $clock flops $flops]
  }
  if {[dict size $chains] == 0} {
    fail "no scan inputs"
  }
  return $chains
}

# Write the chains as the scan stage does, traced from the database
proc write_scan_chain_report {file} {
  set chains [trace_scan_chains]
  set report [open $file w]
  dict for {chain info} $chains {
    set flops [dict get $info flops]
    puts $report "chain $chain clock [dict get $info clock] length [llength $flops] in scan_in\[$chain\] out scan_out\[$chain\]"
    foreach inst $flops {
      puts $report "  [$inst getName]"
    }
  }
  close $report
  puts "scan join: [dict size $chains] chains written to $file"
  return $chains
}

# Put a free spare flop into the nearest link of a chain on its own clock,
# and return the nets that gained or lost a pin. A link is the net into
# one chain flop's SI, which keeps any buffers of the link ahead of the spare.
proc join_scan_chain {spare} {
  set block [ord::get_db_block]
  set name [$spare getName]
  if {![is_flop $spare] || [$spare findITerm SI] eq "NULL"} {
    fail "$name is not a scan flop"
  }

  # Check that the spare is free
  set ties {}
  foreach pin {SI SE} {
    set net [[$spare findITerm $pin] getNet]
    set driver [expr {$net eq "NULL" ? "" : [net_driver $net]}]
    if {$driver eq "" || [is_port $driver] || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
      fail "$name/$pin is not tied, so the spare is in use"
    }
    lappend ties $net
  }
  set clock [lindex [clock_source [$spare findITerm CLK]] 0]
  if {$clock eq ""} {
    fail "$name takes no clock"
  }

  # Score each link of the spare's clock by its length once it runs through
  # the spare, and break ties by the wire added. A long link that passes the
  # spare adds no wire either, so the added wire alone would favour it.
  set place [instance_centre $spare]
  set links {}
  dict for {chain info} [trace_scan_chains] {
    if {[dict get $info clock] ne $clock} {
      continue
    }
    set flops [dict get $info flops]
    foreach before [lrange $flops 0 end-1] after [lrange $flops 1 end] {
      set tap [[$after findITerm SI] getNet]
      set from [instance_centre [[net_driver $tap] getInst]]
      set to [instance_centre $after]
      set length [expr {[manhattan_distance $from $place] + [manhattan_distance $place $to]}]
      set added [expr {$length - [manhattan_distance $from $to]}]
      lappend links [list $length $added $chain $before $after]
    }
  }
  set links [lsort -integer -index 0 [lsort -integer -index 1 $links]]

  # Keep a synchronizer's two stages next to each other, as the scan stage
  # orders them. The chain ends stay as they are.
  set link ""
  foreach candidate $links {
    set before [lindex $candidate 3]
    set source [trace_back [[$before findITerm D] getNet]]
    set domain [dict create [$before getName] $clock]
    if {$source ne "" && ![is_port $source] && [is_flop [$source getInst]]} {
      dict set domain [[$source getInst] getName] [lindex [clock_source [[$source getInst] findITerm CLK]] 0]
    }
    if {![is_first_stage $before $source $domain]} {
      set link $candidate
      break
    }
  }
  if {$link eq ""} {
    fail "no chain on $clock can take $name"
  }
  lassign $link length added chain before after

  # Take the scan enable of the nearer neighbour
  set tap [[$after findITerm SI] getNet]
  set neighbour $before
  if {[manhattan_distance $place [instance_centre $after]] < [manhattan_distance $place [instance_centre $before]]} {
    set neighbour $after
  }
  set enable [[$neighbour findITerm SE] getNet]
  if {$enable eq "NULL"} {
    fail "[$neighbour getName] has no scan enable"
  }

  # Use the spare's own output net where the change gave it one
  set output_net [[$spare findITerm QN] getNet]
  if {$output_net eq "NULL"} {
    set output_net [odb::dbNet_create $block scan_chain_${chain}_$name]
    if {$output_net eq "NULL"} {
      fail "net scan_chain_${chain}_$name exists already"
    }
    [$spare findITerm QN] connect $output_net
  }

  # Lift the keep flags for the edit, because the spares' tie nets carry one
  set touched [lsort -unique [concat $ties [list $tap $enable $output_net]]]
  set kept {}
  foreach object [concat $touched [list $spare $after]] {
    if {[$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend kept $object
    }
  }

  # Move the pins
  foreach {pin net} [list SI $tap SE $enable] {
    set iterm [$spare findITerm $pin]
    $iterm disconnect
    $iterm connect $net
  }
  set iterm [$after findITerm SI]
  $iterm disconnect
  $iterm connect $output_net
  foreach object $kept {
    $object setDoNotTouch 1
  }

  puts [format "scan join: %s on chain %d (%s) between %s and %s, link of %.1f um with %.1f um added" \
    $name $chain $clock [$before getName] [$after getName] [dbu_to_um $length] [dbu_to_um $added]]
  return $touched
}
