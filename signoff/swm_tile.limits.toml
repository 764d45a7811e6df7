# Switch tile: hardened partition, four copies in swm_top.
kind = "block"
kit = "ihp-sg13g2"
cells = 34000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal4"
top_supply_layer = "Metal4"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.272
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# Outline fixed at RTL freeze: the tile's cells at 52% of its core
# (746.40 x 892.08 um in the specification's floorplan section).
[[goal]]
figure = "die_area_um2"
max = 667000
