# Top outline, tile rows and SRAM columns
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Measured sizes
set tile_master [[ord::get_db] findMaster swm_tile]
set sram_master [[ord::get_db] findMaster RM_IHPSG13_2P_256x32_c2_bm_bist]
set tile_width [expr {[$tile_master getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set tile_count [llength [get_cells -filter "ref_name == swm_tile"]]
set sram_count [llength [get_cells -filter "ref_name == RM_IHPSG13_2P_256x32_c2_bm_bist"]]
set own_area [cell_area]

# Margins
set row_height 3.78
set site_width 0.48
set margin_x [expr {16 * $site_width}]
set margin_y [expr {2 * $row_height}]

# Strips along the edges
# The south strip holds the AHB slave and the port buffers of the south edge,
# and the east strip the output port buffers; at 45 um its rows always reach
# a pair of the top's TopMetal1 straps. No pins sit on the north edge, so the
# north row stands against the core's top edge with its halo.
set south_strip 40.0
set east_strip 45.0
set tile_channel [expr {floor(40.0 / $site_width) * $site_width}]

# The plan's calculation, with 40 um halos round every SRAM
set tile_footprint [expr {($tile_width + 2 * $tile_halo) * ($tile_height + 2 * $tile_halo)}]
set sram_footprint [expr {($sram_width + 2 * $sram_halo) * ($sram_height + 2 * $sram_halo)}]
set plan_area [expr {$own_area / $utilization + $tile_count * $tile_footprint + $sram_count * $sram_footprint}]
puts "Outline calculation"
puts [format "  top's own cells A_P          %10.0f um2 (scan netlist)" $own_area]
puts [format "  A_P / %.2f                   %10.0f um2" $utilization [expr {$own_area / $utilization}]]
puts [format "  tile %.2f x %.2f, halo %.0f  %d x %8.0f um2" $tile_width $tile_height $tile_halo $tile_count $tile_footprint]
puts [format "  SRAM %.2f x %.2f, halo %.0f  %d x %8.0f um2" $sram_width $sram_height $sram_halo $sram_count $sram_footprint]
puts [format "  die area                     %10.0f um2 = %.3f mm2" $plan_area [expr {$plan_area / 1e6}]]
puts [format "  fixed outline                %.2f x %.2f um = %.3f mm2" $die_width $die_height \
  [expr {$die_width * $die_height / 1e6}]]

# Tile rows
# The router counts a pin in the 7.2 um routing cell that holds its centre.
# Each row's link edge must lie 2 to 3 um into a cell that lies mostly
# outside the tile, or the link pins are counted inside the tile, where its
# obstructions leave no room (run top-grt-4). The south row takes the first
# row at or above the south strip whose top edge does so, the north row the
# last one below the core's top edge whose bottom edge does so.
set gcell 7.2
set core_top [expr {$die_height - $margin_y}]
set south_y [expr {$margin_y + ceil(($south_strip + $tile_halo) / $row_height) * $row_height}]
while {fmod($south_y + $tile_height, $gcell) < 2.0 || fmod($south_y + $tile_height, $gcell) > 3.0} {
  set south_y [expr {$south_y + $row_height}]
}
set north_y [expr {$margin_y + floor(($core_top - $tile_halo - $tile_height - $margin_y) / $row_height) * $row_height}]
while {fmod($north_y, $gcell) < $gcell - 3.0 || fmod($north_y, $gcell) > $gcell - 2.0} {
  set north_y [expr {$north_y - $row_height}]
}
set spine_bottom [expr {$south_y + $tile_height}]
set spine_top $north_y
set spine_height [expr {$spine_top - $spine_bottom}]

# Tile columns from the east edge
set east_tile_x [expr {$die_width - $margin_x - $east_strip - $tile_halo - $tile_width}]
set east_tile_x [expr {floor(($east_tile_x - $margin_x) / $site_width) * $site_width + $margin_x}]
set west_tile_x [expr {$east_tile_x - $tile_channel - $tile_width}]

# SRAM places, each {x y orientation} of the placed box's lower left corner
# Columns in back-to-back pairs: the west one of a pair MXR90 with its pins
# facing west, the east one R90 with its pins facing east. The channels
# between the pairs, the west strip and the room in front of the west tiles
# share the width that is left equally. Three rows of macros stand flush with
# the core's bottom and top edges and in the middle.
set region_west $margin_x
set region_east [expr {$west_tile_x - $tile_halo}]
set columns 6
set pairs [expr {$columns / 2}]
set column_width $sram_height
set sram_channel [expr {($region_east - $region_west - $columns * $column_width - $pairs * $sram_back_gap) / ($pairs + 1)}]
set sram_channel [expr {floor($sram_channel / $site_width) * $site_width}]
set rows 3
set core_height [expr {$die_height - 2 * $margin_y}]
set row_gap [expr {($core_height - $rows * $sram_width) / ($rows - 1)}]
if {$sram_channel < 2 * $sram_pin_halo + 40.0 || $row_gap < 2 * $sram_end_halo} {
  error [format "SRAMs do not fit the outline: channels %.2f um, gaps between rows %.2f um" $sram_channel $row_gap]
}
set places {}
for {set pair 0} {$pair < $pairs} {incr pair} {
  set west [expr {$region_west + ($pair + 1) * $sram_channel + $pair * (2 * $column_width + $sram_back_gap)}]
  set west [expr {$margin_x + round(($west - $margin_x) / $site_width) * $site_width}]
  set east [expr {$west + ceil(($column_width + $sram_back_gap) / $site_width) * $site_width}]
  for {set row 0} {$row < $rows} {incr row} {
    set y [expr {$margin_y + $row * ($sram_width + $row_gap)}]
    set y [expr {$row == $rows - 1 ? $core_top - $sram_width : $y}]
    set y [expr {round($y * 200) / 200.0}]
    lappend places [list $west $y MXR90] [list $east $y R90]
  }
}
puts [format "Arrangement: %d SRAM places for %d SRAMs in %d back-to-back pairs, channels %.2f um, gaps between rows %.2f um" \
  [llength $places] $sram_count $pairs $sram_channel $row_gap]
puts [format "  tile rows at %.2f and %.2f um, spine %.2f um high, tile columns at %.2f and %.2f um" \
  $south_y $north_y $spine_height $west_tile_x $east_tile_x]
if {[llength $places] < $sram_count} {
  error "[llength $places] SRAM places for $sram_count SRAMs"
}

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

# Metal5 on the cells' grid too; the stage sets Metal1 to Metal4
make_tracks Metal5 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42

source $level_dir/macros.tcl

# Top utilization over the core that the tiles, SRAMs and halos leave, with
# the plan's halos and with the keep-outs that the floorplan places
set free_area [expr {($die_width - 2 * $margin_x) * ($die_height - 2 * $margin_y) \
  - $tile_count * $tile_footprint - $sram_count * $sram_footprint}]
puts [format "Top outline: die %.2f x %.2f um, own cells %.0f um2 over %.0f um2 left by tiles, SRAMs and the plan's halos: %.1f%%" \
  $die_width $die_height $own_area $free_area [expr {100 * $own_area / $free_area}]]
