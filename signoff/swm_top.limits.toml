# Switch matrix top level: feeders, spine, configuration and four swm_tile copies.
kind = "block"
kit = "ihp-sg13g2"
cells = 28000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.272
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "fclk"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.port]]
name = "ig*"
modes = ["func"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = "eg*"
modes = ["func"]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "byp_in*"
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "byp_out*"
modes = ["func"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "h*"
modes = ["func"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.7]

[[timing.port]]
name = "*"
input_pct = [0, 25]
output_pct = [0, 25]
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_samples_per_cycle"
min = 32

[[goal]]
figure = "bench_latency_cycles"
max = 22

# Outline fixed at RTL freeze: the top's own cells at 46% of the core that the
# tiles, the SRAMs and their halos leave, 1.3 times as wide as high
# (2,968.80 x 2,290.68 um in the specification's floorplan section).
[[goal]]
figure = "die_area_um2"
max = 6801000
