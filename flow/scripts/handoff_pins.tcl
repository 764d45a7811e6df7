# Pins, outline and macros of the routed top, as tables for the integration notes
read_db $::env(SOURCE_ODB)
set out_file $::env(OUT_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set rows {}

proc um {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

lappend rows [join [list outline die [um [$die dx]] [um [$die dy]]] "\t"]
lappend rows [join [list outline core [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] "\t"]

# Signal pins by bus and edge
set groups {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$port getName]
  set bus [regsub {\[\d+\]$} $name {}]
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x <= [$die xMin] + [$box getDX]} {
        set edge west
        set position $y
      } elseif {$x >= [$die xMax] - [$box getDX]} {
        set edge east
        set position $y
      } elseif {$y <= [$die yMin] + [$box getDY]} {
        set edge south
        set position $x
      } elseif {$y >= [$die yMax] - [$box getDY]} {
        set edge north
        set position $x
      } else {
        error "pin $name at ([um $x], [um $y]) is on no edge"
      }
      set key [list $edge $bus [[$box getTechLayer] getName] [$port getIoType]]
      dict lappend groups $key $position
    }
  }
}
dict for {key positions} $groups {
  lassign $key edge bus layer direction
  set positions [lsort -integer $positions]
  lappend rows [join [list pins $edge $bus [llength $positions] $layer [string tolower $direction] \
    [um [lindex $positions 0]] [um [lindex $positions end]]] "\t"]
}

# Hardened blocks and SRAMs
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend rows [join [list macro [$inst getName] [$master getName] [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] "\t"]
}

set channel [open $out_file w]
puts $channel [join $rows "\n"]
close $channel
puts "INFO [llength $rows] rows written to $out_file"
