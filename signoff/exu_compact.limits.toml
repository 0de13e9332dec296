# Alamosa-EXU compact derivative: the specification's limits at 983.04 MHz in a smaller outline
kind = "block"
kit = "asap7"
# Twice the measured size of the full design with MULTIPLIERS = 8 (29,029 cells at first synthesis)
cells = 60000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

[power]
macro_mw.fakeregfile_64x64 = 2.5

# Clocks in the functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.01725
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.030]

# Clocks in scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Decoded ops and load return
[[timing.port]]
name = ["op0_*", "op1_*"]
modes = ["func"]
input_ns = [0.0, 0.410]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["ld_*"]
modes = ["func"]
input_ns = [0.0, 0.510]
driver = "BUFx2_ASAP7_75t_R"

# Stall, store data and branch
[[timing.port]]
name = ["op_stall", "st_*"]
modes = ["func"]
output_ns = [0.0, 0.460]
load_ff = 5.0

[[timing.port]]
name = ["br_*"]
modes = ["func"]
output_ns = [0.0, 0.560]
load_ff = 5.0

# Register port on cfg_clk
[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Scan ports while the block runs
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Clocks and resets
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Sustained workload throughput
[[goal]]
figure = "bench_macs_per_cycle"
min = 7.9

[[goal]]
figure = "bench_sb_ops_per_cycle"
min = 0.98

# Outline of the compact derivative: about 15% below the base's 14,671 um2, still near 2:1
[[goal]]
figure = "die_area_um2"
max = 12500
