# Scan insertion of exu

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/netlist.tcl
open_stage 3_pdn 0
set block [ord::get_db_block]

# Swap each plain flop for its scan twin of the same size and threshold
# voltage. The twins have more pins, so each is a new instance that takes
# over the old one's nets and name.
set swapped [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z0-9]+)_(ASAP7_75t_(?:L|R|SL))$} $master -> base flavour] ||
      ![dict exists $scan_swap $base]} {
    if {[is_flop $inst] && ![string match SDF* $master]} {
      fail "flop [$inst getName] ($master) has no scan twin"
    }
    continue
  }
  set twin [[ord::get_db] findMaster [dict get $scan_swap $base]_$flavour]
  if {$twin eq "NULL"} {
    fail "no scan twin [dict get $scan_swap $base]_$flavour for [$inst getName]"
  }
  set name [$inst getName]
  set replacement [odb::dbInst_create $block $twin ${name}_scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      set pin [[$iterm getMTerm] getName]
      $iterm disconnect
      [$replacement findITerm $pin] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $replacement rename $name
  dict incr swapped [$twin getName]
}
global_connect
dict for {master count} $swapped {
  puts "$count flops swapped for $master"
}

# Place once to find where the flops lie
global_placement -density $place_density

# Sort the flops by clock, and find the synchronizers' first stages
set flops {}
set domain [dict create]
foreach inst [$block getInsts] {
  if {![is_flop $inst]} {
    continue
  }
  lassign [clock_source [$inst findITerm CLK]] port gated
  if {$port eq ""} {
    fail "no clock port found for [$inst getName]"
  }
  dict set domain [$inst getName] $port
  dict set gate [$inst getName] $gated
  lappend flops $inst
}
set first_stages [dict create]
foreach inst $flops {
  set source [trace_back [[$inst findITerm D] getNet]]
  if {[is_first_stage $inst $source $domain]} {
    set name [$inst getName]
    set prefix [string range $name 0 [string last . $name]]
    set second ""
    foreach load [registers_after [[$inst findITerm QN] getNet] 100] {
      if {[dict get $domain [$load getName]] eq [dict get $domain $name] &&
          [string first $prefix [$load getName]] == 0} {
        set second [$load getName]
      }
    }
    dict set first_stages $name $second
  }
}
dict for {first second} $first_stages {
  puts "synchronizer $first, then $second"
}

# Order a chain as a loop: east along the lower half of its band and back
# west along the upper half, so that both ends lie near the west edge
proc order_chain {members} {
  set points {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    lappend points [list $inst $x $y]
  }
  set points [lsort -integer -index 2 [lsort -integer -index 1 $points]]
  set half [expr {[llength $points] / 2}]
  set lower [lsort -integer -index 1 [lrange $points 0 [expr {$half - 1}]]]
  set upper [lsort -integer -decreasing -index 1 [lrange $points $half end]]
  set order {}
  foreach point [concat $lower $upper] {
    lappend order [[lindex $point 0] getName]
  }
  return $order
}

# Split the core clock's flops into bands of equal count by height. A
# first stage is left out here and joins its second stage's chain below.
set core_flops {}
set cfg_flops {}
foreach inst $flops {
  set name [$inst getName]
  if {[dict exists $first_stages $name] && [dict get $first_stages $name] ne ""} {
    continue
  }
  switch [dict get $domain $name] {
    core_clk {lappend core_flops $inst}
    cfg_clk {lappend cfg_flops $inst}
    default {fail "$name is clocked by [dict get $domain $name]"}
  }
}
set by_height {}
foreach inst $core_flops {
  lappend by_height [list $inst [lindex [$inst getLocation] 1]]
}
set by_height [lsort -integer -index 1 $by_height]
set chains {}
for {set chain 0} {$chain < $scan_chains_core} {incr chain} {
  set first [expr {$chain * [llength $by_height] / $scan_chains_core}]
  set last [expr {($chain + 1) * [llength $by_height] / $scan_chains_core - 1}]
  set members {}
  foreach item [lrange $by_height $first $last] {
    lappend members [lindex $item 0]
  }
  lappend chains [order_chain $members]
}
lappend chains [order_chain $cfg_flops]

# Put each first stage just ahead of its second stage, and take the ends
# from ungated flops outside the synchronizers
set ordered {}
set synchronizers [concat [dict keys $first_stages] [dict values $first_stages]]
foreach order $chains {
  dict for {first second} $first_stages {
    set at [lsearch -exact $order $second]
    if {$second ne "" && $at >= 0} {
      set order [linsert $order $at $first]
    }
  }
  set eligible {}
  foreach name $order {
    if {$name ni $synchronizers && ![dict get $gate $name]} {
      lappend eligible $name
    }
  }
  if {[llength $eligible] < 2} {
    fail "a chain has fewer than two flops that can end it"
  }
  foreach end [list [lindex $eligible 0] [lindex $eligible end]] position {0 end} {
    set at [lsearch -exact $order $end]
    set order [lreplace $order $at $at]
    set order [linsert $order [expr {$position eq "end" ? [llength $order] : 0}] $end]
  }
  lappend ordered $order
}

# Remove a net that drives nothing, with the buffer or tie cell that drove
# it and, in turn, the nets before that buffer
proc drop_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      set driver [$iterm getInst]
    }
    set before "NULL"
    if {$driver ne ""} {
      if {![is_repeater $driver] && ![string match TIE* [[$driver getMaster] getName]]} {
        return
      }
      if {[is_repeater $driver]} {
        set before [[repeater_input $driver] getNet]
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $before
  }
}

# Stitch each chain from its scan input to its scan output
set report [open $report_dir/scan_chains.rpt w]
foreach order $ordered chain [lsearch -all $ordered *] {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  foreach name $order {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_chain_${chain}_$name]
      $output connect $net
    }
  }
  set port [$block findBTerm scan_out\[$chain\]]
  set old [$port getNet]
  $port disconnect
  drop_unloaded $old
  set out_net [odb::dbNet_create $block scan_out_net_$chain]
  $port connect $out_net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] scan_out_buffer_$chain]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  set clock [dict get $domain [lindex $order 0]]
  puts $report "chain $chain clock $clock length [llength $order] in scan_in\[$chain\] out scan_out\[$chain\]"
  foreach name $order {
    puts $report "  $name"
  }
  puts "chain $chain: [llength $order] flops on $clock"
}
close $report

# Take every scan enable from the port for now. The placement stage gives
# them a tree of buffers once the flops lie where they stay.
set port_net [[$block findBTerm $scan_enable_port] getNet]
foreach inst $flops {
  [$inst findITerm SE] connect $port_net
}
global_connect

check_supplies
save_stage 4_scan
