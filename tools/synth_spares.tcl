# Synthesis of an ECO patch onto spare functions with gatesyn
lassign $argv netlist report top sdc cells
set sources [lrange $argv 5 end]
source [file dirname [info script]]/libraries.tcl

# Read the same libraries as the block
foreach file $liberty_files {
    read_liberty $file
}
foreach file $lef_files {
    read_lef $file
}

# Free only the spare functions
# The mapper needs a buffer in its library; a buffer in the result has no
# spare of its own and is refused by the ECO stage.
set_dont_use {*}
unset_dont_use [concat $cells BUFx2_ASAP7_75t_R]
set_port_buffer -none

# Build the patch with the registers' polarity kept
read_rtl -top $top $sources
set_design_rules -same_polarity
read_sdc $sdc
synthesize
report_results > $report
report_cell_usage >> $report
write_netlist $netlist
