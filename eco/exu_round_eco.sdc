# Timing of the rounding patch, in ps

# The accumulator bits come straight from their registers, and the decision
# must reach the read multiplexer about when the read select does, so the
# patch is built for the fewest levels.
create_clock -name core_clk -period 1017.25
set_input_delay 100 -clock core_clk [get_ports {acc0_n[*] acc1_n[*]}]
set_output_delay 850 -clock core_clk [get_ports {round0_n round1_n}]
set_load 2.0 [get_ports {round0_n round1_n}]
