# Alamosa-EXU functional mode, 1105.92 MHz speed grade (exu_1106)
#
# The structure of the 983.04 MHz constraints, with core_clk at 9 x 122.88 MHz and the
# four core_clk port budgets at the same share of the period, each set here once.

# Clocks
set core_period 904.22
set cfg_period 20000.0

# core_clk port budgets, ps: decoded ops, load return, stall and store data, branch
set op_budget 365
set load_budget 454
set store_budget 409
set branch_budget 498
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold the scan enable low so that clock gates and scan muxes take their functional inputs.
set_case_analysis 0 [get_ports scan_en]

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

# Decoded ops
set op_inputs [get_ports {op0_* op1_*}]
set_input_delay {*}$core -max $op_budget $op_inputs
set_input_delay {*}$core -min 0 $op_inputs

# Load return
set_input_delay {*}$core -max $load_budget [get_ports ld_*]
set_input_delay {*}$core -min 0 [get_ports ld_*]

# Stall and store data
set store_outputs [get_ports {op_stall st_*}]
set_output_delay {*}$core -max $store_budget $store_outputs
set_output_delay {*}$core -min 0 $store_outputs

# Branch
set_output_delay {*}$core -max $branch_budget [get_ports br_*]
set_output_delay {*}$core -min 0 [get_ports br_*]

# Register port
set cfg_budget [expr {0.4 * $cfg_period}]
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata*}]
set_input_delay {*}$cfg -max $cfg_budget $cfg_inputs
set_input_delay {*}$cfg -min 0 $cfg_inputs
set_output_delay {*}$cfg -max $cfg_budget $cfg_outputs
set_output_delay {*}$cfg -min 0 $cfg_outputs

# Scan ports, chain 7 on cfg_clk
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max [expr {0.3 * $core_period}] $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max [expr {0.3 * $core_period}] $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$cfg -max [expr {0.3 * $cfg_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$cfg -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$cfg -max [expr {0.3 * $cfg_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$cfg -min 0 [get_ports {scan_out[7]}]

# Clock domain crossings
# Bound every crossing to one core_clk period, so that a synchronizer's first stage
# and the qualified register-port data settle within a core cycle. The receiving
# side takes the data only behind a synchronized handshake, so hold is not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# Asynchronous resets
# Bound each reset to one core_clk period up to the first stage of its synchronizers.
# The resets are asynchronous to both clocks, so hold is not checked.
set reset_inputs [get_ports {core_rst_n cfg_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
