# Placement guides for the spine, the south edge and the feeders
#
# Regions would hold these groups, but global placement counts every macro
# and halo of the core against a region's own area and then diverges
# (GPL-0302, GPL-0304). Instead the groups' registers are moved into their
# areas after the first placement, legalized and fixed for the timing-driven
# placement, and the logic between them follows. Every 2x2 switch is
# registered, so a switch's logic lies between registers of its own.
# release_guides frees the registers before detailed placement.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set guide_margin [expr {round(10.0 * $dbu)}]

# Spine between the tile rows, south strip under the south row
set south_top 0
set north_bottom [[$block getDieArea] yMax]
set spine_west [[$block getDieArea] xMax]
set spine_east 0
foreach cell [get_cells -filter "ref_name == swm_tile"] {
  set box [[sta::sta_to_db_inst $cell] getBBox]
  if {[[sta::sta_to_db_inst $cell] getOrient] eq "R0"} {
    set south_top [expr {max($south_top, [$box yMax])}]
    set south_bottom [$box yMin]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
  set spine_west [expr {min($spine_west, [$box xMin])}]
  set spine_east [expr {max($spine_east, [$box xMax])}]
}
set core [$block getCoreArea]

# Move a group's placed registers into a box and fix them there. The group
# keeps its placed arrangement, shrunk where it is larger than the box.
proc hold_in {pattern x1 y1 x2 y2} {
  set insts {}
  foreach cell [get_cells -regexp $pattern] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm CLK] ne "NULL"} {
      lappend insts $inst
    }
  }
  set xs [lmap inst $insts {lindex [$inst getLocation] 0}]
  set ys [lmap inst $insts {lindex [$inst getLocation] 1}]
  set x2 [expr {$x2 - [tcl::mathfunc::max {*}[lmap inst $insts {[$inst getMaster] getWidth}]]}]
  set y2 [expr {$y2 - [[[lindex $insts 0] getMaster] getHeight]}]
  foreach axis {x y} low [list $x1 $y1] high [list $x2 $y2] {
    set values [set ${axis}s]
    set first [tcl::mathfunc::min {*}$values]
    set span [expr {max([tcl::mathfunc::max {*}$values] - $first, 1)}]
    set scale($axis) [expr {min(1.0, double($high - $low) / $span)}]
    set centre [expr {$first + $span / 2.0}]
    set half [expr {$span * $scale($axis) / 2.0}]
    set target($axis) [expr {min(max($centre, $low + $half), $high - $half)}]
    set middle($axis) $centre
  }
  foreach inst $insts x $xs y $ys {
    $inst setLocation [expr {round($target(x) + ($x - $middle(x)) * $scale(x))}] \
      [expr {round($target(y) + ($y - $middle(y)) * $scale(y))}]
    lappend ::guided $inst
  }
  return [llength $insts]
}

# Move one register to a place, its lower left corner in database units
proc hold_at {inst x y} {
  $inst setLocation $x $y
  lappend ::guided $inst
}

# Port buffers of the tiles' scan chains beside their ports, so that their
# nets keep the passage beside the tile column inside their box
proc hold_port_buffers {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set held {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_(in|out)\[\d+\]$} [$bterm getName]]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      set other [$inst findITerm [expr {[$iterm isInputSignal] ? "X" : "A"}]]
      set tile 0
      foreach far [[$other getNet] getITerms] {
        set tile [expr {$tile || [[$far getInst] isBlock]}]
      }
      if {!$tile} continue
      set box [[lindex [$bterm getBPins] 0] getBBox]
      $inst setLocation [expr {[$box xMin] - [[$inst getMaster] getWidth] / 2}] [$core yMin]
      $inst setPlacementStatus PLACED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus FIRM
    lappend ::guided $inst
  }
  puts "Scan port buffers of the tiles' chains: [llength $held] held beside their ports"
}

proc release_guides {} {
  foreach inst $::guided {
    $inst setPlacementStatus PLACED
  }
}

set guided {}

# Middle switch j centred at (j + 0.5) / 8 of the spine length
set slices 8
set slice [expr {($spine_east - $spine_west) / double($slices)}]
for {set j 0} {$j < $slices} {incr j} {
  set x1 [expr {round($spine_west + $j * $slice)}]
  set x2 [expr {round($spine_west + ($j + 1) * $slice)}]
  set count [hold_in "u_middle\\.g_switch\\\[$j\\\]\\..*" [expr {$x1 + $guide_margin}] \
    [expr {$south_top + $guide_margin}] [expr {$x2 - $guide_margin}] [expr {$north_bottom - $guide_margin}]]
  puts [format "Middle switch %d: %d registers in x %.1f to %.1f um" $j $count \
    [expr {double($x1) / $dbu}] [expr {double($x2) / $dbu}]]
}

# Store bus pipeline along the spine
set count [hold_in {u_cfg_pipeline\..*} [expr {$spine_west + $guide_margin}] [expr {$south_top + $guide_margin}] \
  [expr {$spine_east - $guide_margin}] [expr {$north_bottom - $guide_margin}]]
puts "Store bus pipeline: $count registers in the spine"

# Compute side of the configuration unit, frame control and the reset
# synchronizer in the middle of the spine, just east of the channel between
# the tiles, and the AHB slave just west of it under the south row. The store
# bus and frame sync go to the spine and the tiles' north edges anyway, so
# only the handshake and the raw resets still run down the channel. No top
# wire can cross a tile upright, and the global router keeps a net inside its
# pins' box, so each handshake net must have the channel inside that box.
set west_tiles_east 0
set east_tiles_west [[$block getDieArea] xMax]
foreach cell [get_cells -filter "ref_name == swm_tile"] {
  set box [[sta::sta_to_db_inst $cell] getBBox]
  if {[$box xMin] == $spine_west} {
    set west_tiles_east [expr {max($west_tiles_east, [$box xMax])}]
  } else {
    set east_tiles_west [expr {min($east_tiles_west, [$box xMin])}]
  }
}
set centre_width [expr {round(200.0 * $dbu)}]
set count [hold_in {(u_config\.u_regs|u_frame_ctrl|u_reset_sync)\..*} [expr {$east_tiles_west + $guide_margin}] \
  [expr {$south_top + $guide_margin}] [expr {$east_tiles_west + $centre_width}] [expr {$north_bottom - $guide_margin}]]
puts "Spine centre: $count registers of the configuration registers, frame control and reset synchronizer"

# AHB slave at the east end of the AHB pins
set count [hold_in {u_config\.u_slave\..*} [expr {$west_tiles_east - $centre_width}] \
  [expr {[$core yMin] + $guide_margin}] [expr {$west_tiles_east}] [expr {$south_bottom - $guide_margin}]]
puts "AHB slave: $count registers under the south row"

# Feeders: the SRAM read takes about 5.3 ns of the period at the slow corner,
# so each capture register and its bypass register stand in the channel
# beside the read pin of their bit. Left free, the placer pulls them towards
# the tile that they feed. The input registers stand in the west strip beside
# their port pins. The frame start register keeps the feeder's output name.
set channel_offset [expr {round(($sram_pin_halo + 2.0) * $dbu)}]
foreach cell [get_cells -filter "ref_name == RM_IHPSG13_2P_256x32_c2_bm_bist"] {
  regexp {g_feeder\[(\d+)\].*g_sram\[(\d+)\]} [get_full_name $cell] -> port index
  set sram [sta::sta_to_db_inst $cell]
  set sram_box [$sram getBBox]
  for {set bit 0} {$bit < 32} {incr bit} {
    set pin [[$sram findITerm "B_DOUT\[$bit\]"] getBBox]
    set lane_bit [expr {32 * $index + $bit}]
    set step 0
    foreach name {lane_data bypass_data} {
      set inst [sta::sta_to_db_inst [get_cells -regexp "g_feeder\\\[$port\\\]\\.u_feeder\\.$name\\\[$lane_bit\\\]\\$.*"]]
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      switch [$sram getOrient] {
        R90 { hold_at $inst [expr {[$sram_box xMax] + $channel_offset + $step}] [$pin yMin] }
        MXR90 { hold_at $inst [expr {[$sram_box xMin] - $channel_offset - $width - $step}] [$pin yMin] }
        R0  { hold_at $inst [$pin xMin] [expr {[$sram_box yMin] - $channel_offset - $height - $step}] }
        MX  { hold_at $inst [$pin xMin] [expr {[$sram_box yMax] + $channel_offset + $step}] }
      }
      set step [expr {[$sram getOrient] in {R90 MXR90} ? $width : $height}]
    }
  }
}
set ports 0
foreach bterm [$block getBTerms] {
  if {![regexp {^ig(\d+)_(data\[\d+\]|valid|fstart)$} [$bterm getName] -> port field]} continue
  set field [string map {data input_data valid input_valid fstart frame_start} $field]
  set reg [get_cells -quiet -regexp "g_feeder\\\[$port\\\]\\.u_feeder\\.[string map {[ {\[} ] {\]}} $field]\\$.*"]
  if {[llength $reg] != 1} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  hold_at [sta::sta_to_db_inst $reg] [expr {[$core xMin] + $guide_margin}] [$box yMin]
  incr ports
}
puts "Feeders: capture and bypass registers beside the SRAM read pins, $ports input registers beside their pins"

# Fixed cells on top of each other made the timing-driven placement diverge
# (GPL-0305), so the moved registers are legalized before they are fixed.
detailed_placement
foreach inst $guided {
  $inst setPlacementStatus FIRM
}
