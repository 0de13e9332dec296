# Alamosa-EXU 1105.92 MHz grade, scan shift mode

# Base constraints of the mode
# Scan shift runs at 100 MHz in every grade, so the grade reads the base's
# clocks, derates, drivers and port budgets of this mode.
source [file join [file dirname [info script]] exu_shift.sdc]

# Clock domain crossings
# Bound every crossing to the grade's functional core_clk period in place of
# the base's, as the grade's functional mode does.
set crossing_bound 904.22
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# Asynchronous resets
# Bound each reset to the same period up to its synchronizers.
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_inputs
