# Final stage of the top: the last diodes for the stricter antenna deck, then
# the steps of flow/scripts/final.tcl
source flow/scripts/common.tcl

set ::clock_tree_built 1
open_stage $out_dir/eco.odb

source flow/scripts/open_nets.tcl

# Diodes for the stricter antenna deck
# The deck counts a diode only from the layer that joins it. The ECO stage's
# hold buffers come after its own diodes, and on top-fp-3 one of them took a
# 209 um Metal3 input wire to a ratio of 227.4 (make antenna-strict allows
# 220). Each pin listed gets a diode beside its cell, legalized to the
# nearest free place, and its net is routed again.
set strict_antenna_pins {hold21640/A}

set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_pin [lindex [lmap mterm [$diode_master getMTerms] \
  {expr {[$mterm getSigType] eq "SIGNAL" ? [$mterm getName] : [continue]}}] 0]
remove_fillers
set diodes {}
foreach pin_name $strict_antenna_pins {
  lassign [split $pin_name /] inst_name term_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "final: no instance $inst_name for a strict antenna diode"
  }
  set net [[$inst findITerm $term_name] getNet]
  set diode [odb::dbInst_create $block $diode_master "strict_antenna_diode_[llength $diodes]"]
  [$diode findITerm $diode_pin] connect $net
  $diode setLocation {*}[$inst getLocation]
  $diode setPlacementStatus PLACED
  lappend diodes $diode
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "final: strict antenna diode [$diode getName] on [$net getName] at $pin_name"
}

# Only the new diodes move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [lsearch -exact $diodes $inst] >= 0} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {[check_placement -verbose] > 0} {
  error "final: placement after the strict antenna diodes is not legal"
}
global_connect

# Routing of the changed nets, as the ECO stage does it
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set grt_extra_args {}
source $level_dir/grt_settings.tcl
global_route_over_blocks -congestion_report_file $out_dir/reports/final_congestion.rpt {*}$grt_extra_args
source $level_dir/route_settings.tcl
detailed_route -output_drc $out_dir/reports/final_drc.rpt -droute_end_iter $droute_end_iter -verbose 1
set markers [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $out_dir/reports/final_antennas.rpt]
puts "final: router markers $markers, $antennas nets over the antenna rules after the strict antenna diodes"
if {$markers > 0 || ![design_is_routed -verbose]} {
  write_db $out_dir/final_failed.odb
  error "final: the route after the strict antenna diodes is not clean; its database is final_failed.odb"
}

filler_placement $fill_cells
if {[check_placement -verbose] > 0} {
  error "placement after fill is not legal"
}

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Verilog keeps instances and nets in one name space, and Verilator stops on
# a net named like an instance, so such nets take a suffix here.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set suffix 0
  while {[$block findNet "${name}_net$suffix"] ne "NULL" || [$block findInst "${name}_net$suffix"] ne "NULL"} {
    incr suffix
  }
  $net rename "${name}_net$suffix"
  incr renamed
}
puts "final: $renamed nets renamed apart from the instances of the same name"

write_db $out_dir/final.odb.new
write_def $out_dir/final.def
write_verilog -remove_cells $fill_cells $out_dir/final.v
file rename -force $out_dir/final.odb.new $out_dir/final.odb
