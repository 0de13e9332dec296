# Floorplan and scan check of exu

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/netlist.tcl

# Targets from the specification, for the base's outline or the compact derivative's
switch [setting_from_env CHECK_TARGETS base] {
  base {
    set target_utilization 0.50
    set target_channel 10.0
  }
  compact {
    set target_utilization 0.593
    set target_channel 9.0
  }
  default {
    fail "no floorplan targets named [setting_from_env CHECK_TARGETS base]"
  }
}
set target_aspect {1.9 2.1}
set target_pairs {s0 s1 st m0 m1}
set target_north {M5 br_* op0_* op_stall st_* ld_* op1_*}
set target_west {M4 cfg_* {core_clk cfg_clk} {core_rst_n cfg_rst_n} scan_*}
set target_chains {core_clk core_clk core_clk core_clk core_clk core_clk core_clk cfg_clk}
set target_layers {M1 M7}
set target_port_inputs {op0_* op1_* ld_* cfg_req cfg_write cfg_addr* cfg_wdata*}
set target_port_outputs {op_stall st_* br_* cfg_ack cfg_rdata*}

set placed_def [setting_from_env CHECK_DEF $result_dir/placed.def]
set floorplan_def [setting_from_env CHECK_FLOORPLAN_DEF $result_dir/2_floorplan.def]
set passed 0
set failed 0

proc result {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "ok    $name: $detail"
  } else {
    incr failed
    puts "FAIL  $name: $detail"
  }
}

proc um2 {box} {
  return [expr {[dbu_to_um [box_width $box]] * [dbu_to_um [box_height $box]]}]
}

puts "reading $placed_def"
read_physical_libraries
read_def $placed_def
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# Utilization at the start, from the floorplan's cells and macros
puts "reading cells of $floorplan_def"
set handle [open $floorplan_def]
set text [read $handle]
close $handle
set start_area 0.0
foreach {line master} [regexp -all -inline -line {^\s*- \S+ (\S+)} [lindex [regexp -inline {COMPONENTS.*END COMPONENTS} $text] 0]] {
  set cell [[ord::get_db] findMaster $master]
  if {$cell ne "NULL" && [$cell getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set start_area [expr {$start_area + [dbu_to_um [$cell getWidth]] * [dbu_to_um [$cell getHeight]]}]
  }
}
set utilization [expr {$start_area / [um2 $core]}]
set sized [expr {[llength $core_size] == 0}]
result utilization [expr {abs($utilization - $target_utilization) <= 0.03 && (!$sized || $core_utilization == $target_utilization)}] \
  [format "%.1f%% at the start (target %.1f%%%s)" [expr {100 * $utilization}] [expr {100 * $target_utilization}] \
    [expr {$sized ? [format ", setting %.0f%%" [expr {100 * $core_utilization}]] : ", core set by size"}]]
set aspect [expr {double([box_width $core]) / [box_height $core]}]
set die_aspect [expr {double([box_width $die]) / [box_height $die]}]
lassign $target_aspect aspect_min aspect_max
result aspect [expr {$aspect >= $aspect_min && $aspect <= $aspect_max && $die_aspect >= $aspect_min && $die_aspect <= $aspect_max}] \
  [format "core %.2f x %.2f um, %.2f to 1, die %.2f x %.2f um, %.2f to 1 (%.1f to %.1f)" \
    [dbu_to_um [box_width $core]] [dbu_to_um [box_height $core]] $aspect \
    [dbu_to_um [box_width $die]] [dbu_to_um [box_height $die]] $die_aspect $aspect_min $aspect_max]

# Macros: five pairs on the south edge, pins facing across a channel
set macros [dict create]
foreach inst [macro_instances] {
  if {[regexp {u_ram_([a-z0-9]+)_(even|odd)} [$inst getName] -> port bank]} {
    dict set macros $port $bank $inst
  }
}
set problems {}
set previous ""
foreach port $target_pairs {
  if {![dict exists $macros $port even] || ![dict exists $macros $port odd]} {
    lappend problems "$port pair missing"
    continue
  }
  set even [dict get $macros $port even]
  set odd [dict get $macros $port odd]
  set even_box [$even getBBox]
  set odd_box [$odd getBBox]
  set even_pins [[$even findITerm rclk] getBBox]
  set odd_pins [[$odd findITerm rclk] getBBox]
  if {[$even_pins xMax] != [$even_box xMax] || [$odd_pins xMin] != [$odd_box xMin]} {
    lappend problems "$port pins do not face the channel ([$even getOrient], [$odd getOrient])"
  }
  if {[$even_box yMin] != [$core yMin] || [$odd_box yMin] != [$core yMin]} {
    lappend problems "$port pair is not on the south edge"
  }
  set channel [dbu_to_um [expr {[$odd_box xMin] - [$even_box xMax]}]]
  if {abs($channel - $target_channel) > 2.0} {
    lappend problems "$port channel is $channel um"
  }
  if {$previous ne "" && [$even_box xMin] <= $previous} {
    lappend problems "$port pair is out of order"
  }
  set previous [$odd_box xMax]
}
if {[llength [macro_instances]] != 2 * [llength $target_pairs]} {
  lappend problems "[llength [macro_instances]] macros"
}
result macros [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join $problems "; "] : "pairs $target_pairs west to east, pins facing"}]

# Keep-outs: halos, rows and cells clear of them, soft blockages at the channel mouths
set problems {}
foreach inst [macro_instances] {
  set halo [$inst getHalo]
  if {$halo eq "NULL" || [dbu_to_um [$halo xMin]] < [lindex $macro_halo 0] - 0.001 ||
      [dbu_to_um [$halo yMin]] < [lindex $macro_halo 1] - 0.001} {
    lappend problems "[$inst getName] has no halo"
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - [$halo xMin]}]
  set y0 [expr {[$box yMin] - [$halo yMin]}]
  set x1 [expr {[$box xMax] + [$halo xMax]}]
  set y1 [expr {[$box yMax] + [$halo yMax]}]
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < $x1 && $x0 < [$area xMax] && [$area yMin] < $y1 && $y0 < [$area yMax]} {
      lappend problems "row [$row getName] inside the halo of [$inst getName]"
    }
  }
}
set mouths 0
foreach port $target_pairs {
  if {![dict exists $macros $port even]} {
    continue
  }
  set left [[dict get $macros $port even] getBBox]
  set right [[dict get $macros $port odd] getBBox]
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$blockage isSoft] && [$area xMin] <= [$left xMax] && [$area xMax] >= [$right xMin] &&
        [$area yMin] <= [$left yMax] + [um [lindex $macro_halo 1]] && [$area yMax] > [$left yMax]} {
      incr mouths
      break
    }
  }
}
if {$mouths != [llength $target_pairs]} {
  lappend problems "$mouths of [llength $target_pairs] channel mouths blocked"
}
result keep-outs [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "halos of $macro_halo um, rows clear, $mouths channel mouths blocked"}]

# Rounding ECO area: lower density and the spares
if {[llength $eco_region] == 4} {
  set eco_box [regexp -inline {PARTIAL \S+ RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $text]
  set problems {}
  if {$eco_box eq ""} {
    lappend problems "no density limit in the floorplan"
  } else {
    lassign $eco_box -> eco_x0 eco_y0 eco_x1 eco_y1
    set eco_cells 0.0
    set all_cells 0.0
    set spares 0
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {![$inst isCore]} {
        continue
      }
      set all_cells [expr {$all_cells + [um2 $box]}]
      set inside [box_inside $box $eco_x0 $eco_y0 $eco_x1 $eco_y1]
      if {$inside} {
        set eco_cells [expr {$eco_cells + [um2 $box]}]
      }
      if {[string match spare_* [$inst getName]]} {
        incr spares
        if {!$inside} {
          lappend problems "[$inst getName] lies outside the area"
        }
      }
    }
    set eco_density [expr {$eco_cells / ([dbu_to_um [expr {$eco_x1 - $eco_x0}]] * [dbu_to_um [expr {$eco_y1 - $eco_y0}]])}]
    set density [expr {$all_cells / ([um2 $core] - 2 * [llength $target_pairs] * [um2 [[lindex [macro_instances] 0] getBBox]])}]
    if {$eco_density >= $density} {
      lappend problems [format "density %.0f%% is not below the core's %.0f%%" [expr {100 * $eco_density}] [expr {100 * $density}]]
    }
    if {$spares == 0} {
      lappend problems "no spare cells"
    }
  }
  result eco-area [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : [format "%.0f%% dense against %.0f%% in the core, %d spare and tie cells" [expr {100 * $eco_density}] [expr {100 * $density}] $spares]}]
} else {
  # Spares spread by group: every group placed, flops among them
  set groups [dict create]
  set flops 0
  foreach inst [$block getInsts] {
    if {[regexp {^spare_(?!tie_)(.+?)_[A-Z]} [$inst getName] -> group]} {
      dict incr groups $group
      if {[string match SDF* [[$inst getMaster] getName]]} {
        incr flops
      }
    }
  }
  set expected [expr {[llength $spare_groups] / 3}]
  result spares [expr {[dict size $groups] == $expected && $flops > 0}] \
    "[tcl::mathop::+ 0 {*}[dict values $groups]] spare cells, $flops of them flops, in [dict size $groups] of $expected groups"
}

# Pins: sides, layers and order
foreach {edge target} [list north $target_north west $target_west] {
  set layer [lindex $target 0]
  set problems {}
  set names [edge_pin_order [lrange $target 1 end]]
  set last -1
  foreach name $names {
    set pin [lindex [[$block findBTerm $name] getBPins] 0]
    if {$pin eq ""} {
      lappend problems "$name has no pin"
      continue
    }
    set box [lindex [$pin getBoxes] 0]
    if {[[$box getTechLayer] getName] ne $layer} {
      lappend problems "$name is on [[$box getTechLayer] getName]"
    }
    if {$edge eq "north"} {
      set on_edge [expr {[$box yMax] == [$die yMax]}]
      set along [$box xMin]
    } else {
      set on_edge [expr {[$box xMin] == [$die xMin]}]
      set along [$box yMin]
    }
    if {!$on_edge} {
      lappend problems "$name is off the $edge edge"
    }
    if {$along <= $last} {
      lappend problems "$name lies before the pin ahead of it"
    }
    set last $along
  }
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      incr count
    }
  }
  if {$edge eq "west" && $count != [llength [edge_pin_order [concat [lrange $target_north 1 end] [lrange $target_west 1 end]]]]} {
    lappend problems "some ports belong to neither edge"
  }
  result pins-$edge [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "[llength $names] pins on $layer in order"}]
}

# Routing layers in the settings
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layers [$layer getName]
  }
}
set allowed [lrange $layers [lsearch $layers [lindex $target_layers 0]] [lsearch $layers [lindex $target_layers 1]]]
set used [list $signal_layer_min $signal_layer_max $clock_layer_min $clock_layer_max $north_pin_layer $west_pin_layer]
set outside {}
foreach layer $used {
  if {$layer ni $allowed} {
    lappend outside $layer
  }
}
result layers [expr {[llength $outside] == 0 && $signal_layer_max eq [lindex $target_layers 1]}] \
  "signals $signal_layer_min-$signal_layer_max, clocks $clock_layer_min-$clock_layer_max, pins $north_pin_layer and $west_pin_layer[expr {[llength $outside] ? ", outside [join $target_layers -]: $outside" : ""}]"

# Scan chains, traced through the netlist from each scan input
puts "tracing scan chains"
set domain [dict create]
set gate [dict create]
# Spare flops hold no state until a change connects them, and stay off the chains
set flops {}
foreach inst [$block getInsts] {
  if {[is_flop $inst] && ![string match spare_* [$inst getName]]} {
    lassign [clock_source [$inst findITerm CLK]] port gated
    dict set domain [$inst getName] $port
    dict set gate [$inst getName] $gated
    lappend flops $inst
  }
}
set problems {}
set on_chain [dict create]
set lengths {}
foreach clock $target_chains chain [lsearch -all $target_chains *] {
  set input [$block findBTerm scan_in\[$chain\]]
  set output [$block findBTerm scan_out\[$chain\]]
  if {$input eq "NULL" || $output eq "NULL"} {
    lappend problems "chain $chain has no scan ports"
    continue
  }
  set net [$input getNet]
  set length 0
  set last ""
  while 1 {
    set next {}
    foreach load [trace_forward $net] {
      if {[[$load getMTerm] getName] eq "SI"} {
        lappend next [$load getInst]
      }
    }
    set reached [expr {[lsearch -exact [trace_forward_ports $net] [$output getName]] >= 0}]
    if {[llength $next] == 0 || $reached} {
      break
    }
    if {[llength $next] > 1} {
      lappend problems "chain $chain forks after $length flops"
      break
    }
    set inst [lindex $next 0]
    set name [$inst getName]
    if {[dict exists $on_chain $name]} {
      lappend problems "$name is on two chains"
      break
    }
    dict set on_chain $name $chain
    if {[dict get $domain $name] ne $clock} {
      lappend problems "$name on chain $chain is clocked by [dict get $domain $name]"
    }
    set last $inst
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if {!$reached} {
    lappend problems "chain $chain does not reach scan_out\[$chain\]"
  } elseif {$last ne ""} {
    set source [trace_back [[$last findITerm D] getNet]]
    if {[is_first_stage $last $source $domain]} {
      lappend problems "chain $chain ends on a synchronizer's first stage"
    }
    if {[dict get $gate [$last getName]]} {
      lappend problems "chain $chain ends on a gated flop"
    }
  }
  lappend lengths $length
}
if {[dict size $on_chain] != [llength $flops]} {
  lappend problems "[expr {[llength $flops] - [dict size $on_chain]}] of [llength $flops] flops on no chain"
}
set core_lengths [lrange $lengths 0 end-1]
if {[llength $core_lengths] > 0 &&
    [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 0.01 * [tcl::mathfunc::max {*}$core_lengths] + 1} {
  lappend problems "core chains unbalanced ($core_lengths)"
}
result scan-chains [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "[llength $lengths] chains of $lengths flops, the last on cfg_clk"}]

# Port registers, with no clock gate in front of any
puts "tracing port registers"
set registers [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach pattern $target_port_inputs {
    if {[string match $pattern $name]} {
      foreach inst [registers_after $net] {
        dict set registers [$inst getName] $name
      }
    }
  }
  foreach pattern $target_port_outputs {
    if {[string match $pattern $name]} {
      foreach inst [registers_before $net] {
        dict set registers [$inst getName] $name
      }
    }
  }
}
set gated {}
dict for {name port} $registers {
  if {[lindex [clock_source [[$block findInst $name] findITerm CLK]] 1]} {
    lappend gated "$name ($port)"
  }
}
result port-registers [expr {[dict size $registers] > 0 && [llength $gated] == 0}] \
  [expr {[llength $gated] ? "behind a clock gate: [join [lrange $gated 0 4] {, }]" : "[dict size $registers] port registers, none behind a clock gate"}]

puts "floorplan and scan checks: $passed passed, $failed failed"
exit [expr {$failed > 0}]
