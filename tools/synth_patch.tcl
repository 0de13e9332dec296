# Synthesis of an ECO patch module with gatesyn
lassign $argv netlist report top sdc
set sources [lrange $argv 4 end]
source [file dirname [info script]]/libraries.tcl

# Read the same libraries as the block
foreach file $liberty_files {
    read_liberty $file
}
foreach file $lef_files {
    read_lef $file
}

# Bar the same cells as the block, and every sequential cell
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set_dont_use {SDF* ICG* DHL* DLL* DFF*}
set_dont_use {*_ASAP7_75t_R}

# Build the patch with the registers' polarity kept
read_rtl -top $top $sources
set_design_rules -same_polarity
read_sdc $sdc
synthesize
report_results > $report
report_cell_usage >> $report
write_netlist $netlist
