# Tile and SRAM placement, with their halos kept free of the top's cells

proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus FIRM
}

# Keep-out round a macro, {west south east north} in um, its edges moved out
# to whole sites and rows
proc keep_out {inst halos} {
  lassign [lmap halo $halos {expr {round($halo * $::dbu)}}] west south east north
  set box [$inst getBBox]
  set core [$::block getCoreArea]
  set site [expr {round($::site_width * $::dbu)}]
  set row [expr {round($::row_height * $::dbu)}]
  set x1 [expr {max([$box xMin] - $west, [$core xMin])}]
  set y1 [expr {max([$box yMin] - $south, [$core yMin])}]
  set x2 [expr {min([$box xMax] + $east, [$core xMax])}]
  set y2 [expr {min([$box yMax] + $north, [$core yMax])}]
  set x1 [expr {[$core xMin] + ($x1 - [$core xMin]) / $site * $site}]
  set y1 [expr {[$core yMin] + ($y1 - [$core yMin]) / $row * $row}]
  set x2 [expr {min([$core xMin] + ($x2 - [$core xMin] + $site - 1) / $site * $site, [$core xMax])}]
  set y2 [expr {min([$core yMin] + ($y2 - [$core yMin] + $row - 1) / $row * $row, [$core yMax])}]
  odb::dbBlockage_create $::block $x1 $y1 $x2 $y2
}

set spine_west $west_tile_x
set spine_east [expr {$east_tile_x + $tile_width}]

# Tiles: t % 2 is the column, t / 2 the row. The north row is mirrored, so
# that every tile's link edge faces the spine.
foreach cell [get_cells -filter "ref_name == swm_tile"] {
  set inst [sta::sta_to_db_inst $cell]
  regexp {(\d+)$} [$inst getName] -> tile
  set x [expr {$tile % 2 ? $east_tile_x : $west_tile_x}]
  if {$tile / 2 == 0} {
    place_fixed $inst $x $south_y R0
  } else {
    place_fixed $inst $x $north_y MX
  }
  keep_out $inst [lrepeat 4 $tile_halo]
  puts [format "Tile %-8s %-2s at (%.2f, %.2f)" [$inst getName] [$inst getOrient] \
    [expr {[[$inst getBBox] xMin] / double($dbu)}] [expr {[[$inst getBBox] yMin] / double($dbu)}]]
}

# SRAMs by port. Port p feeds tile p, so ports of the south row take the
# southern half of the places and ports of the north row the northern half.
# In each half the port of the west tile takes the western four places.
set port_srams [dict create]
foreach cell [get_cells -filter "ref_name == RM_IHPSG13_2P_256x32_c2_bm_bist"] {
  regexp {g_feeder\[(\d+)\].*g_sram\[(\d+)\]} [get_full_name $cell] -> port index
  dict set port_srams $port $index [sta::sta_to_db_inst $cell]
}
set ports [lsort -integer [dict keys $port_srams]]
set per_port [expr {$sram_count / [llength $ports]}]
set per_half [expr {$sram_count / 2}]

set by_height [lsort -real -index 1 [lsort -real -index 0 $places]]
set halves [list [lrange $by_height 0 [expr {$per_half - 1}]] [lrange $by_height end-[expr {$per_half - 1}] end]]
foreach port $ports {
  set half [lindex $halves [expr {$port / 2}]]
  set half [lsort -real -index 0 [lsort -real -index 1 $half]]
  set first [expr {($port % 2) * $per_port}]
  set index 0
  foreach place [lrange $half $first [expr {$first + $per_port - 1}]] {
    lassign $place x y orient
    set inst [dict get $port_srams $port $index]
    place_fixed $inst $x $y $orient
    # The back gap is kept clear whole, so it takes no cells
    if {$orient eq "R90"} {
      keep_out $inst [list $sram_back_gap $sram_end_halo $sram_pin_halo $sram_end_halo]
    } else {
      keep_out $inst [list $sram_pin_halo $sram_end_halo $sram_back_gap $sram_end_halo]
    }
    puts [format "SRAM port %d index %d %-4s at (%.2f, %.2f)  %s" $port $index $orient $x $y [$inst getName]]
    incr index
  }
}

# Rows stop at the macros. Rows left narrower than 40 um would get no pair of
# TopMetal1 straps, so they go too. That empties the channel between the
# tiles of a row, which a blockage then keeps clear for global placement as
# well. The compute clock and the wires across the tiles need no cells there.
cut_rows -halo_width_x $tile_halo -halo_width_y $tile_halo -row_min_width 40
foreach row {0 1} {
  set y [expr {$row == 0 ? $south_y : $north_y}]
  odb::dbBlockage_create $block [expr {round(($west_tile_x + $tile_width) * $dbu)}] [expr {round($y * $dbu)}] \
    [expr {round($east_tile_x * $dbu)}] [expr {round(($y + $tile_height) * $dbu)}]
}

# South strip under the tiles, open only at the channel mouth and at the
# tile columns' outer ends. Cells under a tile drive nets that can leave the
# strip upright only through the channel, so drivers and repeaters placed
# below their loads made nets that cross the tile, where the top has Metal5
# alone and only across. The AHB slave keeps 250 um west of the channel and
# the mouth 150 um east of it. Each blocked span stays under 480 um wide, so
# that the detailed placer's 500-site reach can take out a cell that global
# placement left inside.
set mouth_west [expr {$west_tile_x + $tile_width - 250.0}]
set mouth_east [expr {$east_tile_x + 150.0}]
set strip_top [expr {$south_y - $tile_halo}]
foreach {x1 x2} [list [expr {$west_tile_x + 30.0}] $mouth_west $mouth_east [expr {$mouth_east + 460.0}]] {
  odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($margin_y * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($strip_top * $dbu)}]
}
puts [format "South strip blocked under the tiles but for x %.1f to %.1f um" $mouth_west $mouth_east]

# Tie cells of the SRAMs' constant pins
# The netlist clean-up gives each constant pin its own tie cell: 256 for each
# SRAM, 4,096 in all. The SRAMs' halos keep them out of the 40 um beside the
# pins, and in the placement of run top-cts-3, 2,908 of them stood 550 to
# 600 um from their pin, most in the channel of the next SRAM column, so
# that their nets crossed that column on Metal5, the only layer the top has
# over an SRAM. Here the constant pins of each SRAM share a tie cell by
# eights (the kit's fanout limit), taken in order along the pin edge, and
# each tie starts just outside the halo beside its group.
set tie_fanout 8
set ties_before 0
set ties_after 0
foreach cell [get_cells -filter "ref_name == RM_IHPSG13_2P_256x32_c2_bm_bist"] {
  set sram [sta::sta_to_db_inst $cell]
  set box [$sram getBBox]
  set upright [expr {[$sram getOrient] in {R90 R270 MXR90 MYR90}}]
  set groups [dict create]
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} continue
    set tie ""
    foreach other [$net getITerms] {
      set type [[[$other getInst] getMaster] getName]
      if {$other ne $iterm && $type in {sg13g2_tielo sg13g2_tiehi}} {
        set tie $other
        break
      }
    }
    if {$tie eq ""} continue
    set pin [$iterm getBBox]
    set along [expr {$upright ? ([$pin yMin] + [$pin yMax]) / 2 : ([$pin xMin] + [$pin xMax]) / 2}]
    dict lappend groups $type [list $along $iterm $tie]
  }
  dict for {type pins} $groups {
    set pins [lsort -integer -index 0 $pins]
    incr ties_before [llength $pins]
    for {set first 0} {$first < [llength $pins]} {incr first $tie_fanout} {
      set group [lrange $pins $first [expr {$first + $tie_fanout - 1}]]
      set keep [lindex [lindex $group 0] 2]
      set keep_net [$keep getNet]
      set sum 0
      foreach member $group {
        lassign $member along iterm tie
        set sum [expr {$sum + $along}]
        if {$tie eq $keep} continue
        set net [$iterm getNet]
        set inst [$tie getInst]
        $iterm disconnect
        $iterm connect $keep_net
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
      }
      incr ties_after
      # Beside the group, outside the halo on the pin edge's side
      set along [expr {$sum / [llength $group]}]
      set pin [[lindex [lindex $group 0] 1] getBBox]
      set centre_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set centre_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set gaps [list [expr {$centre_x - [$box xMin]}] [expr {[$box xMax] - $centre_x}] \
        [expr {$centre_y - [$box yMin]}] [expr {[$box yMax] - $centre_y}]]
      set side [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
      set reach [expr {round(($sram_pin_halo + 1.0) * $dbu)}]
      set inst [$keep getInst]
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      switch $side {
        0 { set x [expr {[$box xMin] - $reach - $width}]; set y $along }
        1 { set x [expr {[$box xMax] + $reach}]; set y $along }
        2 { set x $along; set y [expr {[$box yMin] - $reach - $height}] }
        3 { set x $along; set y [expr {[$box yMax] + $reach}] }
      }
      $inst setLocation [expr {round($x)}] [expr {round($y)}]
      $inst setPlacementStatus PLACED
    }
  }
}
puts "SRAM constant pins: $ties_before tie cells merged into $ties_after, at most $tie_fanout pins each"
