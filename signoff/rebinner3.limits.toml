kind = "block"
kit = "ihp-sg13g2"
cells = 210000                 # ceiling, twice the estimate of about 105,000 cells with three lanes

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

# one parallel view per 64 cycles, sustained, with 3 lanes: the input's rate of one fan
# view per 64 cycles of view data. Counted over one band period across a band change,
# leaving out only the cycles in which the input delivers the next band's configuration
# beats, which are the input's time and not the block's.
[[goal]]
figure = "bench_cycles_per_view"
max = 64

# the block keeps up with its input: no cycle of the reference workload with an input
# beat offered and not taken
[[goal]]
figure = "bench_input_cycles_held"
max = 0

# outline of release 1.4, fixed for die cost: die 3003.840 x 2145.600 um, 1.4:1, at
# 62% starting utilization with the spare cells counted (within 7 mm2)
[[goal]]
figure = "die_area_um2"
max = 6445100
