# Timing model of exu at one corner

source [file dirname [info script]]/views.tcl
set process $::env(VIEWS_CORNER)

# Load this corner alone. A model written with SS and FF loaded together
# took the SS minimum period of both clocks into the FF model.
read_corner_libraries $process
read_db $database_dir/final.odb
read_spef $database_dir/final.spef

# Time the routed tree under the functional constraints without a driving cell
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_timing_model -library_name exu_$process $view_dir/exu_$process.lib
puts "views: wrote $view_dir/exu_$process.lib"
