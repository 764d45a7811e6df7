# Damaged copy of the routed tile, on which the abstract's antenna step must stop
set platform_dir $::env(PLATFORM_DIR)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

read_db $::env(SOURCE_DIR)/final.odb
set block [ord::get_db_block]

# The diode of down_lane[0] taken off its net
set net [[$block findBTerm "down_lane\[0\]"] getNet]
foreach iterm [$net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
    $iterm disconnect
    puts "Damaged: the diode [[$iterm getInst] getName] taken off down_lane\[0\]"
    break
  }
}

set lef_file $out_dir/swm_tile.lef
write_abstract_lef -bloat_occupied_layers $lef_file
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
source [file dirname [info script]]/tile_lef_antennas.tcl
