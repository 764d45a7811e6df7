# ECO settings of the top, read by the ECO stage after the level's settings

# Extraction
# Sign-off scales the kit's nominal capacitance by 1.12 at the slow corner and
# by 0.88 at the fast one.
set extraction_scale {slow 1.12 fast 0.88}

# Hold buffers
# Delay cells on a path that misses setup leave when the hold slack at their
# output, less their own delay, keeps the hold margin.
set eco_hold_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set eco_setup_margin 0.05
set eco_hold_margin 0.05

# Electrical repair
# The flow's estimates read some long wires lighter than extraction does, so
# repair works to 80% of the slew and capacitance limits.
set eco_slew_margin 20
set eco_cap_margin 20

# The kit's fanout limit binds the clock tree too
set clock_max_fanout 8

# Remaining hold misses
set eco_delay_cell sg13g2_dlygate4sd1_1
set eco_delay_setup_slack 1.0
set eco_delay_rounds 3

# Routing
# One round of antenna repair left two nets on Metal2 (top-eco-5), and the
# hold of two SRAM data pins, mended on estimated wires, missed again by
# 0.043 ns once routed. A second round starts from the routed changes.
set eco_droute_end_iter 10
set eco_antenna_rounds 3
set eco_rounds 3
