# Synthesis of exu with gatesyn
lassign $argv netlist stages report sdc leak_price
set sources [lrange $argv 5 end]
source [file dirname [info script]]/libraries.tcl

# Read the libraries and the layout views for the wire estimate
foreach file $liberty_files {
    read_liberty $file
}
foreach file $lef_files {
    read_lef $file
}

# Bar the platform's weak cells, which the router reaches poorly
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# Bar scan flops, clock gates, latches and flops without a scan twin
set_dont_use {SDF* ICG* DHL* DLL* DFFHQx4* DFFLQ* DFFASRHQN*}

# Keep flops on LVT, because the scan swap maps DFFHQN to the SDFH of the same flavour
set_dont_use {DFF*_ASAP7_75t_SL}

# Build on LVT and SLVT, and leave RVT to leakage recovery after routing
set_dont_use {*_ASAP7_75t_R}
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H}

# Price SLVT leakage up to hold SLVT cells under the specification's share
set_layout_estimate -figures [list leak_price $leak_price]

# Read the RTL with registers kept by name and stored as written
read_rtl -top exu $sources
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count 4

# Constrain with the functional mode
read_sdc -read_dir /opt/signoff $sdc

# Add 5% of late derate as room for what placement and routing lose
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -late 1.10 -net_delay

# Build
synthesize -stages $stages
report_results > $report
report_cell_usage >> $report
write_netlist $netlist
