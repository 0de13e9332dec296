# Timing of the grade's rounding patch, in ps

# The accumulator bits come straight from their registers, and the decision
# must reach the read multiplexer about when the read select does, as in the
# 983.04 MHz revision, so the window is the same in ps.
create_clock -name core_clk -period 904.22
set_input_delay 100 -clock core_clk [get_ports {acc0_n[*] acc1_n[*]}]
set_output_delay 737 -clock core_clk [get_ports {round0_n round1_n}]
set_load 2.0 [get_ports {round0_n round1_n}]
