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
# A hold endpoint that the route brings back is repaired with 0.15 ns of
# hold uncertainty at its clock pins, the constraints' 0.05 ns and 0.1 ns for
# the estimate that its route did not bear out
set eco_routed_hold_uncertainty 0.15

# Electrical repair
# The flow's estimates read some long wires lighter than extraction does, so
# repair works to 80% of the slew and capacitance limits.
set eco_slew_margin 20
set eco_cap_margin 20

# The kit's fanout limit binds the clock tree too
set clock_max_fanout 8

# A net whose driver has no stronger size is driven by this buffer instead
set eco_drive_buffer sg13g2_buf_4

# Remaining hold misses
set eco_delay_cell sg13g2_dlygate4sd1_1
set eco_delay_setup_slack 1.0
set eco_delay_rounds 3

# Routing
# One round of antenna repair left two nets on Metal2 (top-eco-5), and the
# hold of two SRAM data pins, mended on estimated wires, missed again by
# 0.043 ns once routed. A second round starts from the routed changes.
# Three antenna rounds in each ECO round left one Metal2 net whose new
# diode each round gave way to another route (net5138, top-eco-7): five are
# allowed.
set eco_droute_end_iter 10
set eco_antenna_rounds 5
# A fourth round is allowed for slew and capacitance misses that the third
# round's routes leave.
set eco_rounds 4

# SRAM clock advance, set on the extracted tree (flow/swm_top/eco_clock.tcl)
# The advance is the specification's 0.4 ns on the mean register arrival. The
# arrivals read there are late ones, which carry the constraints' late derate
# of 1.05. Each tile has 3,372 register clock pins, whose mean arrival lies
# at 0.555 of the range between their earliest and latest (clock skew on
# the layout of top-eco-17: 2.665 to 2.937 ns, mean 2.816 ns). With the
# earlier 0.667, the SRAMs came 0.350 ns ahead on average there.
# A pad is a buf_8 of about 0.11 ns, as in the tree stage.
set eco_clock_script $level_dir/eco_clock.tcl
set sram_clock_lead 0.4
set late_derate 1.05
set tile_clock_pins 3372
set tile_latency_mean 0.555
set sram_pad_buffer sg13g2_buf_8
set sram_pad_delay 0.11
set sram_lead_passes 3
set tile_pads_in 4
set tile_pads_out 4
set gate_load_distance 100

# Diodes at the tiles' link pins and at SRAM inputs on long nets, and the
# SRAMs' tie cells back beside their pins, for the kit's antenna deck made
# stricter (flow/swm_top/eco_antenna.tcl). A link pin's diode is looked for
# up to 12 rows out along the pin's track, an SRAM input's up to 20 um out
# along the pin's row.
set eco_antenna_script $level_dir/eco_antenna.tcl
set link_diode_rows 12
set sram_diode_reach 20.0
# Nets into the tiles' west edge and into output port buffers whose pins
# span more than 80 um get a diode in the pin's row, looked for up to
# 20 um out. A gate area of 0.11 um2 behind each of a tile pin's two gates
# reaches the ratio of 200 with about 200 um of Metal3.
set long_net_diode_length 80.0
set long_net_diode_reach 20.0
