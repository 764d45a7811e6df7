# Top power grid: TopMetal2 over TopMetal1 across the die, the top's own
# rails, and macro grids onto the tiles' Metal4 straps and the SRAMs' pins
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The processor's grid continues into the block at its edges, so every strap
# runs to the die boundary. TopMetal1 pairs repeat every 37.8 um, so that any
# row of 44 um or more reaches both nets.
define_pdn_grid -name top -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 2.2 -spacing 2.0 -pitch 37.8 -offset 17.0 \
  -extend_to_boundary
add_pdn_stripe -grid top -layer TopMetal2 -width 4.0 -spacing 2.0 -pitch 75.6 -offset 30.0 \
  -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Tiles
# TopMetal2 lands on the tile's Metal4 straps through stacked vias. Over a
# tile the TopMetal1 pairs sit midway between its strap pairs, clear of those
# stacks.
set tile_master [[ord::get_db] findMaster swm_tile]
set straps {}
foreach mterm [$tile_master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "Metal4"
          && [$box getDY] > [$tile_master getHeight] / 2} {
        lappend straps [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
}
set straps [lsort -real -unique $straps]
set strap_pitch [expr {[lindex $straps 2] - [lindex $straps 0]}]
set tile_offset [expr {fmod(([lindex $straps 0] + [lindex $straps 1]) / 2 + $strap_pitch / 2, $strap_pitch) - 3.0}]
puts [format "Tile straps from %.2f um every %.1f um, TopMetal1 pairs from %.2f um" \
  [lindex $straps 0] $strap_pitch $tile_offset]

define_pdn_grid -macro -name tile -cells swm_tile -grid_over_boundary -halo 2.0
add_pdn_stripe -grid tile -layer TopMetal1 -width 4.0 -spacing 2.0 -pitch $strap_pitch -offset $tile_offset
add_pdn_connect -grid tile -layers {Metal4 TopMetal2}
add_pdn_connect -grid tile -layers {TopMetal1 TopMetal2}

# SRAMs
# The supply pins are Metal4 bars across the macro, VDD! in the 47 um next to
# the signal pins and VDDARRAY! in the 84 um behind. Turned R90 the bars lie
# east to west, so a TopMetal1 pair at 30 um and another at 105.6 um from the
# macro's west edge cross both parts. Macros lying R0 or MX get Metal5 bars
# every 40 um instead, which cross their upright pins and reach TopMetal1.
set orients {}
foreach cell [get_cells -filter "ref_name == RM_IHPSG13_2P_256x32_c2_bm_bist"] {
  lappend orients [[sta::sta_to_db_inst $cell] getOrient]
}
if {[llength [lsearch -all -inline -regexp $orients {R90|R270}]]} {
  define_pdn_grid -macro -name sram_upright -cells RM_IHPSG13_2P_256x32_c2_bm_bist \
    -orient {R90 R270 MXR90 MYR90} -grid_over_boundary -halo 2.0
  add_pdn_stripe -grid sram_upright -layer TopMetal1 -width 4.0 -spacing 2.0 -pitch 75.6 -offset 30.0
  add_pdn_connect -grid sram_upright -layers {Metal4 TopMetal1}
  add_pdn_connect -grid sram_upright -layers {TopMetal1 TopMetal2}
}
if {[llength [lsearch -all -inline -regexp $orients {^(R0|MX|R180|MY)$}]]} {
  define_pdn_grid -macro -name sram_flat -cells RM_IHPSG13_2P_256x32_c2_bm_bist \
    -orient {R0 R180 MX MY} -grid_over_boundary -halo 2.0
  add_pdn_stripe -grid sram_flat -layer Metal5 -width 2.0 -spacing 2.0 -pitch 40.0 -offset 15.0
  add_pdn_connect -grid sram_flat -layers {Metal4 Metal5}
  add_pdn_connect -grid sram_flat -layers {Metal5 TopMetal1}
}

pdngen

# Via stacks over the SRAMs
# Each stack from an SRAM's Metal4 bars to TopMetal1 leaves a Metal5 pad, one
# every 17.68 um along both TopMetal1 pairs, and the top's wires that cross an
# SRAM have Metal5 alone. In run top-route-5, 221 markers were such wires
# against those pads, and with a stack on every fourth bar the clock
# distribution's wire across the bottom row still met four of them (8 markers,
# top-route-8). Only the stacks within 60 um of a macro's ends stay. The
# middle of the macro is then fed along its own bars, which we estimate at
# 3.7 mV on VDD! at the control block (review row R9); sign-off does not
# resolve a macro's own grid, so that estimate is added to its IR figure.
set stack_reach [expr {round(60.0 * $dbu)}]
set stack_step 0
set removed 0
set kept 0
foreach cell [get_cells -filter "ref_name == RM_IHPSG13_2P_256x32_c2_bm_bist"] {
  set box [[sta::sta_to_db_inst $cell] getBBox]
  set upright [expr {[$box getDY] > [$box getDX]}]
  set stacks [dict create]
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach via [$swire getWires] {
        if {![$via isVia] || [$via getBlockVia] eq "NULL"} continue
        if {![regexp {^via(4_5|5_6)_} [[$via getBlockVia] getName] -> cut]} continue
        if {[$via xMin] < [$box xMin] || [$via xMax] > [$box xMax] ||
            [$via yMin] < [$box yMin] || [$via yMax] > [$box yMax]} continue
        set across [expr {$upright ? [$via xMin] + [$via xMax] : [$via yMin] + [$via yMax]}]
        set along [expr {$upright ? ([$via yMin] + [$via yMax]) / 2 : ([$via xMin] + [$via xMax]) / 2}]
        dict lappend stacks [list $net $cut $across] [list $along $via]
      }
    }
  }
  set low [expr {$upright ? [$box yMin] : [$box xMin]}]
  set high [expr {$upright ? [$box yMax] : [$box xMax]}]
  dict for {strap vias} $stacks {
    set rank 0
    foreach item [lsort -integer -index 0 $vias] {
      lassign $item along via
      if {min($along - $low, $high - $along) > $stack_reach && ($stack_step == 0 || $rank % $stack_step != 0)} {
        odb::dbSBox_destroy $via
        incr removed
      } else {
        incr kept
      }
      incr rank
    }
  }
}
puts "SRAM via stacks: $kept vias kept, $removed removed"

# The cells are placed later, so only the grid and the macros count here
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
