# Shared steps of the layout stages

source [file dirname [info script]]/config.tcl
set_thread_count $thread_count
file mkdir $result_dir $report_dir

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu_to_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc box_width {box} {
  return [expr {[$box xMax] - [$box xMin]}]
}

proc box_height {box} {
  return [expr {[$box yMax] - [$box yMin]}]
}

proc box_inside {box x0 y0 x1 y1} {
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  return [expr {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1}]
}

proc read_libraries {} {
  global corners vt_tags cell_lib_patterns platform_dir macro_lib dont_use_cells
  define_corners {*}[dict keys $corners]
  dict for {corner process} $corners {
    foreach vt $vt_tags {
      foreach pattern $cell_lib_patterns {
        read_liberty -corner $corner $platform_dir/lib/NLDM/[format $pattern $vt $process]
      }
    }
    # The macro has a typical view only, so both corners read it.
    read_liberty -corner $corner $macro_lib
  }
  set_dont_use $dont_use_cells
}

proc read_physical_libraries {} {
  global tech_lef vt_tags cell_lef_pattern macro_lef
  read_lef $tech_lef
  foreach vt $vt_tags {
    read_lef [format $cell_lef_pattern $vt]
  }
  read_lef $macro_lef
}

proc set_wire_values {} {
  global rc_file upper_layer_rc clock_wire_layer
  source $rc_file
  foreach {layer resistance} $upper_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance
  }
  set_wire_rc -clock -layer $clock_wire_layer
}

proc set_layers {} {
  global signal_layer_min signal_layer_max clock_layer_min clock_layer_max route_adjustment
  set_routing_layers -signal $signal_layer_min-$signal_layer_max \
    -clock $clock_layer_min-$clock_layer_max
  set_global_routing_layer_adjustment $signal_layer_min-$signal_layer_max $route_adjustment
}

# Read constraints and stop on any command that matches nothing.
proc read_constraints {files} {
  utl::teeStringBegin
  foreach file $files {
    read_sdc $file
  }
  set log [utl::teeStringEnd]
  set misses [regexp -all -line -inline {^.*(not found|does nothing|matches nothing).*$} $log]
  if {[llength $misses] > 0} {
    fail "[llength $misses] warning(s) in $files of constraints that match nothing"
  }
  puts "constraints read from $files"
}

# Stop on endpoints or clock pins that no constraint reaches. An endpoint
# that the timer lists although a path delay bounds it is counted as constrained.
proc check_constraints_cover {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock
  set log [utl::teeStringEnd]
  set count 0
  set kind ""
  foreach line [split $log "\n"] {
    if {[regexp {There (?:are|is) \d+ (.*)\.} $line -> kind]} {
      continue
    }
    if {![regexp {^\s+(\S+)$} $line -> name] || $kind eq ""} {
      continue
    }
    if {[string match "unconstrained endpoint*" $kind]} {
      set object [expr {[string first / $name] >= 0 ? [get_pins -quiet $name] : [get_ports -quiet $name]}]
      if {$object ne "" && abs([get_property $object slack_max]) < 1e20} {
        continue
      }
    }
    puts "  $name: $kind"
    incr count
  }
  if {$count > 0} {
    fail "$count unconstrained endpoint(s) or unclocked register(s)"
  }
  puts "every endpoint is constrained"
}

proc open_stage {name {with_constraints 1}} {
  global result_dir sdc_files
  read_libraries
  read_db $result_dir/$name.odb
  set_wire_values

  # Keep the port buffers through every repair
  set_opt_config -keep_port_buffers 1
  if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
    set_layers
  }
  if {$with_constraints} {
    read_constraints [lindex $sdc_files 0]
  }
}

# Stop on a net named like an instance, which a Verilog netlist cannot hold
proc check_names {} {
  set block [ord::get_db_block]
  set clashes {}
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      lappend clashes [$net getName]
    }
  }
  if {[llength $clashes] > 0} {
    fail "[llength $clashes] net(s) named like an instance, such as [lindex $clashes 0]"
  }
}

proc save_stage {name} {
  global result_dir
  check_names
  write_db $result_dir/$name.odb
  write_def $result_dir/$name.def
  puts "saved $result_dir/$name.odb"
}

proc macro_instances {} {
  global macro_name
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $macro_name} {
      lappend macros $inst
    }
  }
  return $macros
}

# Stop on a macro that is unplaced, off the grid, outside the core or overlapping another.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [macro_instances] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "macro $name is [$inst getPlacementStatus]"
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {$x0 % $grid != 0 || $y0 % $grid != 0} {
      fail "macro $name is off the manufacturing grid"
    }
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    foreach {other ox0 oy0 ox1 oy1} $boxes {
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        fail "macros $name and $other overlap"
      }
    }
    lappend boxes $name $x0 $y0 $x1 $y1
  }
  puts "[expr {[llength $boxes] / 5}] macros are legal"
}

# Stop on a supply pin that is not on a supply net of its kind.
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        if {$open < 10} {
          puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    fail "$open supply pin(s) unconnected"
  }
  puts "every supply pin is connected"
}
