# Tile settings by stage

# Floorplan
# The core holds the scan netlist at 52.2% utilization, inside the outline's
# 52 +/- 1%. At 52.0% the present cell area (334,922 um2) gave a die of
# 669,274 um2, over the specification's 667,000. Height over width follows the
# tile slots of the top floorplan (about 790 x 940 um); the pins alone would
# allow anything from about 0.5 to 2.
set utilization 0.522
set aspect 1.19

# Routing
# Metal1 carries the rails and cell pins, and Metal5 and above belong to the top.
set min_routing_layer Metal2
set max_routing_layer Metal4

# Global placement
set place_density 0.60

# Spare cells
# A cluster in every grid square of about 110 um that holds a register, so no
# register is more than about 75 um from one. The two mixes alternate; NAND2
# and NOR2 are in both, since any small function can be built from them.
set spare_pitch 110
set spare_mixes {
  {sg13g2_inv_1 sg13g2_buf_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_mux2_1}
  {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_and2_1 sg13g2_or2_1 sg13g2_o21ai_1 sg13g2_xor2_1}
}
set spare_flop_every 2

# The gain stage's output registers, where a change of rounding or saturation
# lands, get a second cluster in each of their squares. A change of one bit
# in all 16 output registers took 112 gates in a trial on this tile.
set spare_dense_registers {^u_gain\.g_lane\\\[\d\\\]\.result_}
set spare_dense_clusters 1

# Clock tree
# Leaves of 8 sinks within 50 um keep the clock pins' edges sharp, and the
# root's wires get a buffer every 100 um. The tree builder takes its largest
# buffer everywhere, and gives each of the 65 gated nets a root of its own,
# so buf_8 is the largest: buf_16 made the tree 45,000 um2 instead of 24,000
# for the same skew and edges.
set cts_cluster_size 8
set cts_cluster_diameter 50
set cts_buffer_distance 100
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8}
set cts_tree_buffer sg13g2_buf_8
set cts_root_buffer sg13g2_buf_8

# Timing repair
# Setup reads worse at global routing than after extraction. Sign-off's
# extracted parasitics take about 35 ps of the hold margin at the fast corner.
set setup_margin 0.2
set hold_margin 0.1

# Global routing
# Most of Metal2 is left to pin access. Metal3 and Metal4 keep nearly all
# their tracks, because the tile has no Metal5 to take the load off them.
set layer_adjustments {Metal2 0.65 Metal3 0.15 Metal4 0.15}

# Antenna repair
# Diodes go in at 15% below the rule's ratio, so that detailed wires that
# run longer than their guides still pass.
set antenna_margin 15
set antenna_rounds 3

# Detailed routing
set droute_end_iter 64

# Fill
# Plain fill only: the kit's decap cells break M1.b next to some cells.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
