kind = "block"
kit = "ihp-sg13g2"
cells = 140000                 # ceiling, twice the estimate of about 70,000 cells with two lanes

[limits]
ir_drop_pct = 3

# core clock, 125 MHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

# scan shift, 25 MHz
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.24]

# stream buffer abuts west, ramp filter lies farther east
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 20

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# one parallel view per 96 cycles, sustained, with 2 lanes
[[goal]]
figure = "bench_cycles_per_view"
max = 96

# outline of release 1.4, fixed for die cost: die 2622.795 x 1873.425 um, 1.4:1, at
# 62% starting utilization with the spare cells counted
[[goal]]
figure = "die_area_um2"
max = 4913700
