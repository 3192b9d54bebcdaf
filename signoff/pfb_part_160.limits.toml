kind = "block"
kit = "ihp-sg13g2"
# SIZE
# Twice the estimate of 17,000 cells for one partition, since synthesis settings alone move the count by half.
cells = 34000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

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

# OUTLINE
# 2,415 x 460 um: (cell area + 230,082 um2 of banks) / (0.52 x 460 um) at the frozen RTL.
[[goal]]
figure = "die_area_um2"
max = 1111000
