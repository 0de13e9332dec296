# Shared steps of the rounding ECOs

# Read the synthesized patch: its ports in order and its cells with their pins
proc read_patch {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set ports {}
  foreach {- direction range name} [regexp -all -inline {(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $text] {
    if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend ports "$name\[$bit\]" $direction
      }
    } else {
      lappend ports $name $direction
    }
  }
  set cells {}
  foreach {- master name body} [regexp -all -inline {\n\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\(([^;]*)\);} $text] {
    set pins {}
    foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*([^()\s]+)\s*\)} $body] {
      lappend pins $pin $net
    }
    lappend cells [list $master $name $pins]
  }
  if {[llength $cells] == 0 || [regexp {\n\s*assign\s} $text]} {
    fail "the patch $file has no cells or holds an assign"
  }
  return [list $ports $cells]
}

# Index the instances by their plain names
set instances {}
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}

proc instance {name} {
  global instances
  if {![dict exists $instances $name]} {
    fail "no instance $name"
  }
  return [dict get $instances $name]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  fail "[$inst getName] drives no net"
}

# Follow a net back through buffers and inverters to a register, and give
# the register's name and whether the net carries its stored value
proc trace_to_register {net} {
  set inverted 0
  for {set depth 0} {$depth < 12} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF} $master]} {
      if {[[$driver getMTerm] getName] eq "QN"} {
        set inverted [expr {!$inverted}]
      }
      return [list [string map {\\ {}} [$inst getName]] [expr {!$inverted}]]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return {}
    }
    if {[regexp {^INV} $master]} {
      set inverted [expr {!$inverted}]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# Evaluate a Liberty function for the pin values given
proc evaluate {function values} {
  set expression ""
  foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|\S} $function] {
    switch -regexp -- $token {
      {^[A-Za-z_]} { append expression [dict get $values $token] }
      {^[*&]$} { append expression " && " }
      {^[+|]$} { append expression " || " }
      {^[!^()]$} { append expression $token }
      default { fail "cannot evaluate the function $function" }
    }
  }
  return [expr $expression]
}

# Find the read select's multiplexer of one accumulator bit: the cell that
# reads both sets' outputs and the read-set register, and gives
# value = read_set ? set 1 : set 0 or its complement. Return the cell, its
# output's polarity and the read select's net and polarity.
proc read_mux {lane bit} {
  global read_set_register
  set prefix "u_mac_slot.g_lane\[$lane\].u_lane"
  set outputs {}
  foreach set {0 1} {
    lappend outputs [output_net [instance "$prefix.accumulator$set\[$bit\]\$_SDFF_PP0_"]]
  }
  set found {}
  foreach iterm [[lindex $outputs 0] getITerms] {
    set inst [$iterm getInst]
    set meaning {}
    set select {}
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {![$pin isInputSignal] || $net eq "NULL"} {
        continue
      }
      set name [[$pin getMTerm] getName]
      if {$net eq [lindex $outputs 0]} {
        dict set meaning $name {!a0}
        continue
      }
      if {$net eq [lindex $outputs 1]} {
        dict set meaning $name {!a1}
        continue
      }
      lassign [trace_to_register $net] origin true
      if {$origin ne $read_set_register} {
        set meaning {}
        break
      }
      dict set meaning $name [expr {$true ? {s} : {!s}}]
      if {$select eq "" || $true} {
        set select [list $net [expr {!$true}]]
      }
    }
    if {[llength [dict values $meaning]] < 3 || [lsearch -exact [dict values $meaning] {!a1}] < 0} {
      continue
    }
    set master [[$inst getMaster] getName]
    set output_pin ""
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal]} {
        set output_pin [[$term getMTerm] getName]
      }
    }
    set function [get_property [lindex [get_lib_pins */$master/$output_pin] 0] function]
    set same 0
    set complement 0
    foreach s {0 1} {
      foreach a0 {0 1} {
        foreach a1 {0 1} {
          set values {}
          dict for {pin term} $meaning {
            dict set values $pin [expr [string map [list s $s a0 $a0 a1 $a1] $term]]
          }
          set value [expr {$s ? $a1 : $a0}]
          if {[evaluate $function $values] == $value} {
            incr same
          } else {
            incr complement
          }
        }
      }
    }
    if {$same == 8 || $complement == 8} {
      lappend found [list $inst [expr {$complement == 8}] {*}$select]
    }
  }
  if {[llength $found] != 1} {
    fail "lane $lane bit $bit: [llength $found] read multiplexers found, not one"
  }
  return [lindex $found 0]
}
set read_set_register {u_mac_slot.set6$_SDFF_PP0_}

# Give each patch cell its level from the inputs, and the patch its depth
proc patch_levels {cells} {
  set drivers {}
  foreach cell $cells {
    lassign $cell master name pins
    dict set drivers [dict get $pins Y] $name
  }
  set levels {}
  set waiting $cells
  while {[llength $waiting] > 0} {
    set next {}
    foreach cell $waiting {
      lassign $cell master name pins
      set level 1
      set ready 1
      dict for {pin net} $pins {
        if {$pin eq "Y" || ![dict exists $drivers $net]} {
          continue
        }
        set driver [dict get $drivers $net]
        if {![dict exists $levels $driver]} {
          set ready 0
          break
        }
        set level [expr {max($level, [dict get $levels $driver] + 1)}]
      }
      if {$ready} {
        dict set levels $name $level
      } else {
        lappend next $cell
      }
    }
    if {[llength $next] == [llength $waiting]} {
      fail "the patch has a loop"
    }
    set waiting $next
  }
  return $levels
}

proc patch_depth {cells} {
  tcl::mathfunc::max {*}[dict values [patch_levels $cells]]
}

# Find the read path's load of a set's half bit: the one gate on the
# register's output whose fan-out reaches the write-back stage and no
# accumulator. The other load is the accumulate path's set select.
proc read_load {lane set bit} {
  set register [instance "u_mac_slot.g_lane\[$lane\].u_lane.accumulator$set\[$bit\]\$_SDFF_PP0_"]
  set net [[$register findITerm QN] getNet]
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [regexp {^SDF} [[$inst getMaster] getName]]} {
      continue
    }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set writeback 0
    set accumulate 0
    foreach endpoint [get_fanout -from $pin -endpoints_only -flat] {
      set name [get_full_name $endpoint]
      if {[string match u_wsteer.g_mac_stage* $name]} {
        incr writeback
      }
      if {[string match u_mac_slot.g_lane*.u_lane.accumulator* $name]} {
        incr accumulate
      }
    }
    if {$writeback > 0 && $accumulate == 0} {
      lappend found $iterm
    }
  }
  if {[llength $found] != 1} {
    fail "lane $lane set $set bit $bit: [llength $found] read path loads, not one"
  }
  return [list [lindex $found 0] $net]
}
