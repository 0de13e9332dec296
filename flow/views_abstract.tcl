# LEF abstract of exu

source [file dirname [info script]]/views.tcl
read_db $database_dir/final.odb

# Block every layer that the block uses, over the whole block
set full_abstract $view_dir/exu_blocked.lef
write_abstract_lef -bloat_occupied_layers $full_abstract

# Take M9 out of the obstructions. The block has nothing on M9 but its
# supply pins, and a whole-block obstruction there would keep the parent's
# grid from joining those pins on M9 or from the Pad layer.
set handle [open $full_abstract]
set lines [split [read $handle] "\n"]
close $handle
set kept {}
set in_obstruction 0
set skipping 0
foreach line $lines {
  set word ""
  set layer ""
  regexp {^\s*(\S+)\s*(\S*)} $line -> word layer
  if {$word eq "OBS"} {
    set in_obstruction 1
  } elseif {$in_obstruction && $word eq "END"} {
    set in_obstruction 0
    set skipping 0
  } elseif {$in_obstruction && $word eq "LAYER"} {
    set skipping [expr {$layer eq $supply_pin_layer}]
  }
  if {!$skipping} {
    lappend kept $line
  }
}
set handle [open $view_dir/exu.lef w]
puts -nonewline $handle [join $kept "\n"]
close $handle
file delete $full_abstract
puts "views: wrote $view_dir/exu.lef, [expr {[llength $lines] - [llength $kept]}] lines of $supply_pin_layer obstruction removed"
