# Split-beam target estimator, two multiply-accumulate lanes: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# Ceiling at twice the 32,000-cell estimate, because synthesis settings alone move the count by half
cells = 64000

[timing]
max_delay_ns = 8.68

# Core and APB clocks in functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.68
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Both clock pins run the 25 MHz shift clock in scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# Sample input, north edge
[[timing.port]]
name = ["in_valid", "in_ping", "in_data*"]
modes = ["func"]
input_ns = [0.0, 3.5]
driver = "sg13g2_buf_2"

# Angle and target streams, south edge
[[timing.port]]
name = ["ang_valid", "ang_ping", "ang_data*", "tgt_valid", "tgt_last", "tgt_data*"]
modes = ["func"]
output_ns = [0.0, 3.9]
load_ff = 20

[[timing.port]]
name = ["ang_ready", "tgt_ready"]
modes = ["func"]
input_ns = [0.0, 3.9]
driver = "sg13g2_buf_2"

# APB, west edge
[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*"]
modes = ["func"]
input_ns = [0.0, 9.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = ["prdata*", "pready", "pslverr"]
modes = ["func"]
output_ns = [0.0, 9.0]
load_ff = 20

# Scan chains, west edge
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 10.0]
load_ff = 20

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Sustained throughput from the workload run
[[goal]]
figure = "bench_sample_cycles"
max = 480

[[goal]]
figure = "bench_record_cycles"
max = 960

# Outline fixed at RTL freeze: a 4:1 core at 52% utilization, die 3,874.08 x 997.92 um
[[goal]]
figure = "die_area_um2"
min = 3866000
max = 3866050

[[goal]]
figure = "die_width_um"
min = 3874.05
max = 3874.11

[[goal]]
figure = "die_height_um"
min = 997.89
max = 997.95
