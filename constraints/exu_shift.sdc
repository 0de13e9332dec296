# Alamosa-EXU scan shift mode

# Clocks
set shift_period 10000.0
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name cfg_clk -period $shift_period [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold the scan enable high so that every flop shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Widen the register file macro to 10%, because its Liberty has a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set cfg [at_mean_arrival cfg_clk]
set port_budget [expr {0.3 * $shift_period}]

# Core ports and chains 0 to 6
set core_inputs [get_ports {op0_* op1_* ld_* scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {op_stall st_* br_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max $port_budget $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max $port_budget $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Register port and chain 7
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata* scan_in[7]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata* scan_out[7]}]
set_input_delay {*}$cfg -max $port_budget $cfg_inputs
set_input_delay {*}$cfg -min 0 $cfg_inputs
set_output_delay {*}$cfg -max $port_budget $cfg_outputs
set_output_delay {*}$cfg -min 0 $cfg_outputs

# Clock domain crossings
# Bound every crossing to the functional core_clk period, as in the functional
# mode, so that both modes hold the same placement. The chains never cross
# domains, and functional crossings take their data behind a synchronized
# handshake, so hold is not checked.
set crossing_bound 1017.25
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# Asynchronous resets
# Bound each reset to the functional core_clk period up to its synchronizers.
# The resets are asynchronous to both clocks, so hold is not checked.
set reset_inputs [get_ports {core_rst_n cfg_rst_n}]
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
