# Tile outline from its own cell area

set row_height 3.78
set site_width 0.48

# Two rows and 16 sites of margin keep the die height an even number of rows
# and leave room between the edge pins and the first cells.
set margin_x [expr {16 * $site_width}]
set margin_y [expr {2 * $row_height}]

set core_area [expr {[cell_area] / $utilization}]
set core_width [expr {sqrt($core_area / $aspect)}]
set rows [expr {2 * int(ceil($core_width * $aspect / $row_height / 2))}]
set core_height [expr {$rows * $row_height}]
set sites [expr {int(ceil($core_area / $core_height / $site_width))}]
set core_width [expr {$sites * $site_width}]

set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

# Link edge margin
# The core stops five rows short of the north edge, not two, so that the
# grid's Metal4 straps can end there and leave the top's wires room in front
# of the link pins. The die keeps the outline computed above.
set link_margin [expr {5 * $row_height}]
set rows [expr {$rows - 3}]
set core_height [expr {$rows * $row_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $link_margin}]]

puts [format "Tile outline: die %.2f x %.2f um, core %.2f x %.2f um (%d rows), cells %.0f um2, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height $rows [cell_area] \
  [expr {100 * [cell_area] / ($core_width * $core_height)}]]

# Link edge keep-out
# The core's top row takes no cells, so the wires from the link pins fan out
# above the first cells.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
odb::dbBlockage_create $block [expr {round($margin_x * $dbu)}] \
  [expr {round(($die_height - $link_margin - $row_height) * $dbu)}] \
  [expr {round(($die_width - $margin_x) * $dbu)}] [expr {round(($die_height - $link_margin) * $dbu)}]
