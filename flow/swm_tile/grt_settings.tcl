# Tile settings at global routing

# Input pin diodes
# Each input pin gets an antenna diode on its net, inside the tile next to
# the pin. The top's wires reach a tile input before any diode of the top's
# own, and the top's antenna repair sees only the tile's abstract, so the
# gates behind the pin are protected here.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set core [$block getCoreArea]
set x_last [expr {[$core xMax] - [$diode getWidth]}]
set y_last [expr {[$core yMax] - [$diode getHeight]}]
set diodes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    error "input pin [$bterm getName] has no net"
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), $x_last)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), $y_last)}]
  set inst [odb::dbInst_create $block $diode "pin_diode_$diodes"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr diodes
}
puts "input pin diodes: $diodes"

global_connect
detailed_placement
if {[check_placement -verbose] > 0} {
  error "placement after the input pin diodes is not legal"
}
