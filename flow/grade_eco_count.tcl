# Spare count and timing budget of the grade's rounding ECO

source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
set start_db [setting_from_env FLOW_ECO_START build/exu_1106/flow/final.odb]
set start_spef [setting_from_env FLOW_ECO_SPEF build/exu_1106/flow/final.spef]
set patch_file [setting_from_env FLOW_ECO_PATCH build/exu_1106/eco/patch/exu_round_eco.v]
set spare_reach [setting_from_env FLOW_SPARE_REACH 20.0]
set table_file [setting_from_env FLOW_COUNT_TABLE $report_dir/grade_eco_count.txt]
set mapping_file [setting_from_env FLOW_COUNT_MAPPING $report_dir/eco_mapping.txt]

# Open the routed grade with its extracted parasitics
read_libraries
read_db $start_db
set_wire_values
read_constraints [lindex $sdc_files 0]
set_propagated_clock [all_clocks]
foreach corner [dict keys $corners] {
  read_spef -corner $corner $start_spef
}
set block [ord::get_db_block]
source [file dirname [info script]]/eco_common.tcl
source [file dirname [info script]]/eco_assign.tcl

proc centre_um {inst} {
  lmap value [centre $inst] {dbu_to_um $value}
}

# Count the patch's gates by function
lassign [read_patch $patch_file] patch_ports patch_cells
set needed {}
foreach cell $patch_cells {
  dict incr needed [function_of [lindex $cell 0]]
}
set patch_depth [patch_depth $patch_cells]
puts "count: patch of [llength $patch_cells] gates a lane, $patch_depth levels, from $patch_file"

# Collect the spare gates by group and function, ties and flops apart
set spares {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^spare_(?!tie_)(.+?)_([A-Z]\w+?_ASAP7_75t_\w+)_\d+$} $name -> group master]} {
    lappend spares [list $inst $group [function_of $master] {*}[centre_um $inst]]
  }
}
if {[llength $spares] == 0} {
  fail "no spare cells in $start_db"
}
set functions [lsort -unique [concat [dict keys $needed] [lmap spare $spares {lindex $spare 2}]]]

# Find each set's read path load of the half bit, and the registers of bits 15 to 0
set lanes {}
for {set lane 0} {$lane < 4} {incr lane} {
  set loads {}
  set registers {}
  foreach set {0 1} {
    lappend loads [lindex [read_load $lane $set 14] 0]
    for {set bit 0} {$bit < 16} {incr bit} {
      lappend registers [instance "u_mac_slot.g_lane\[$lane\].u_lane.accumulator$set\[$bit\]\$_SDFF_PP0_"]
    }
  }
  dict set lanes $lane [list $loads $registers]
}

# Count the free spares of each function within reach of each lane's
# registers and read loads, in the lane's own group and in any group
source [file dirname [info script]]/eco_spares.tcl
set handle [open $table_file w]
proc row {handle text} {
  puts $handle $text
  puts "count: $text"
}
proc joins_of {master} {
  set inputs 0
  foreach term [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$term getIoType] eq "INPUT" && [$term getSigType] eq "SIGNAL"} {
      incr inputs
    }
  }
  expr {[regexp {^SDF} $master] ? 0 : max($inputs - 1, 0)}
}
set needed_joins 0
foreach cell $patch_cells {
  incr needed_joins [joins_of [lindex $cell 0]]
}
row $handle [format "%-8s %-10s %s %7s" lane kind [join [lmap function $functions {format %9s $function}] ""] joins]
set short {}
dict for {lane entry} $lanes {
  lassign $entry loads registers
  set places [lmap inst [concat [lmap load $loads {$load getInst}] $registers] {centre_um $inst}]
  set near {}
  set own {}
  set own_joins 0
  set near_joins 0
  foreach spare $spares {
    lassign $spare inst group function x y
    if {[spare_used $inst]} {
      continue
    }
    foreach place $places {
      lassign $place place_x place_y
      if {abs($x - $place_x) + abs($y - $place_y) <= $spare_reach} {
        dict incr near $function
        incr near_joins [joins_of [[$inst getMaster] getName]]
        if {$group eq "lane$lane"} {
          dict incr own $function
          incr own_joins [joins_of [[$inst getMaster] getName]]
        }
        break
      }
    }
  }
  set joins [dict create needed $needed_joins own $own_joins near $near_joins]
  foreach kind {needed own near} {
    set counts [lmap function $functions {
      expr {[dict exists [set $kind] $function] ? [dict get [set $kind] $function] : 0}
    }]
    row $handle [format "%-8s %-10s %s %7d" $lane $kind [join [lmap count $counts {format %9d $count}] ""] \
      [dict get $joins $kind]]
  }
  dict for {function count} $needed {
    set have [expr {[dict exists $own $function] ? [dict get $own $function] : 0}]
    if {$have < $count} {
      lappend short "lane $lane lacks [expr {$count - $have}] $function"
    }
  }
  if {$own_joins < $needed_joins} {
    lappend short "lane $lane has $own_joins joins for $needed_joins"
  }
}
set all {}
foreach spare $spares {
  dict incr all [lindex $spare 2]
}
set counts [lmap function $functions {expr {[dict exists $all $function] ? [dict get $all $function] : 0}}]
row $handle [format "%-8s %-10s %s" all spares [join [lmap count $counts {format %9d $count}] ""]]
set counts [lmap function $functions {expr {[dict exists $needed $function] ? 4 * [dict get $needed $function] : 0}}]
row $handle [format "%-8s %-10s %s %7d" all needed [join [lmap count $counts {format %9d $count}] ""] \
  [expr {4 * $needed_joins}]]
if {[llength $short]} {
  row $handle "cover: the free spares of the lanes' own groups within $spare_reach um do not cover the patch: [join $short {, }]"
} else {
  row $handle "cover: each lane's own group holds free spares within $spare_reach um for every gate of the patch by function, and $needed_joins joins or more"
}

# Bound the metal-only change by joins
# A gate of n inputs joins at most n - 1 signals into one, and an inverter
# or a flop joins none. Each set's decision joins its 16 accumulator bits.
set joins 0
set gates 0
foreach spare $spares {
  set master [[lindex $spare 0] getMaster]
  if {![regexp {^SDF} [$master getName]]} {
    incr gates
    incr joins [joins_of [$master getName]]
  }
}
row $handle [format "bound: the decisions need %d joins, the %d spare gates give at most %d" \
  [expr {4 * 2 * 15}] $gates $joins]

# Time each set's read path load against its accumulator bits at SS
# The decision may take up to the budget, from the latest bit to the load's
# required time, before the rounding path loses slack to it.
row $handle [format "%-8s %-4s %-28s %9s %9s %9s %9s %9s" lane set load select bits required budget slack]
dict for {lane entry} $lanes {
  lassign $entry loads registers
  foreach set {0 1} load $loads {
    set inst [$load getInst]
    set pin [get_pins "[$inst getName]/[[$load getMTerm] getName]"]
    set bit_arrival 0.0
    foreach register [lrange $registers [expr {16 * $set}] [expr {16 * $set + 15}]] {
      set output [get_pins "[$register getName]/QN"]
      set bit_arrival [tcl::mathfunc::max $bit_arrival [get_property $output arrival_max_rise] \
        [get_property $output arrival_max_fall]]
    }
    set select_arrival 0.0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && $iterm ne $load && [$iterm getNet] ne "NULL"} {
        set other [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        set select_arrival [tcl::mathfunc::max $select_arrival [get_property $other arrival_max_rise] \
          [get_property $other arrival_max_fall]]
      }
    }
    set path [lindex [find_timing_paths -through $pin -path_delay max -corner slow] 0]
    set slack [get_property $path slack]
    set arrival [tcl::mathfunc::max [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
    set required [expr {$arrival + $slack}]
    row $handle [format "%-8s %-4s %-28s %9.1f %9.1f %9.1f %9.1f %9.1f" $lane $set \
      "[$inst getName]/[[$load getMTerm] getName]" $select_arrival $bit_arrival $required \
      [expr {$required - $bit_arrival}] $slack]
  }
}

# Run the stage's assignment on the layout in memory, and write no layout
# The own-group cover above is only reported. A lane may take a spare of
# another group, as the stage does, so the assignment alone decides.
assign_patch $patch_file
write_mapping $mapping_file
if {[llength $mapping] != 4 * [llength $patch_cells]} {
  fail "the assignment mapped [llength $mapping] gates, not [expr {4 * [llength $patch_cells]}]"
}
set stops [lsearch -all -inline -index 3 -exact $mapping new]
foreach stop $stops {
  lassign $stop lane name function
  row $handle "stop: lane $lane gate $name ($function) has no free spare within $spare_reach um"
}
set spare_gates [expr {[llength $mapping] - [llength $stops]}]
row $handle "assign: $spare_gates of [llength $mapping] gates take a free spare within $spare_reach um, mapping in $mapping_file"
close $handle
puts "count: table in $table_file"
if {[llength $stops] > 0} {
  fail "metal-only: no free spare within $spare_reach um for [llength $stops] of [llength $mapping] gates"
}
puts "count: pass, every gate of the patch takes a free spare within $spare_reach um"
