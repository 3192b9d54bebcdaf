kind = "block"
kit = "ihp-sg13g2"
# SIZE
# Twice the estimate of 5,500 cells for the top's own logic, since synthesis settings alone move the count by half.
cells = 11000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# CLOCKS
# 160 MHz grade: the same design, its core clock at 6.25 ns; scan shift and the register ring stay at 20 MHz.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.2]

# PORTS
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["ring_*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# GOALS
[[goal]]
figure = "bench_channel_msps"
min = 160.0

[[goal]]
figure = "bench_max_block_latency_cycles"
max = 224

[[goal]]
figure = "bench_max_latency_spread_cycles"
max = 0

[[goal]]
figure = "block_latency_run_spread_cycles"
value = "bench_max_block_latency_cycles - bench_min_block_latency_cycles"
max = 0

# OUTLINE
# 2,925 x 2,040 um: four 2,415 x 460 um partitions at 52% utilization, three 40 um channels, 40 um margins
# south and north, a 220 um west column and a 290 um east column.
[[goal]]
figure = "die_area_um2"
max = 5970000
