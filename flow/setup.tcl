# Setup of exu

source [file dirname [info script]]/common.tcl

# Read the kit and the netlist
read_physical_libraries
read_libraries
read_verilog $netlist_file
link_design $design_top
set_wire_values

# Check every constraint file against the netlist
foreach file $sdc_files {
  read_constraints $file
}

save_stage 1_setup
