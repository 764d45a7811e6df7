# Nets of the antenna markers, from the top's database
# The report gives only gate positions. A gate in a top cell is named by that
# cell's input, or by all of its inputs when it has several, since the gate's
# own pin is not in the database. A gate inside a tile or an SRAM is named by
# the macro's nearest input pin, which is only a guess at its net.
read_db $::env(TOP_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bucket_size [expr {20 * $dbu}]

proc distance {box x y} {
  set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
  set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
  return [expr {hypot($dx, $dy)}]
}

proc nearest_pin {inst x y inputs_only} {
  set best ""
  set best_distance inf
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {$inputs_only && [[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set gap [distance [$iterm getBBox] $x $y]
    if {$gap < $best_distance} {
      set best_distance $gap
      set best $iterm
    }
  }
  return [list $best $best_distance]
}

# Cells by 20 um bucket
set tiles {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend tiles $inst
    continue
  }
  if {[$master getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  for {set i [expr {[$box xMin] / $bucket_size}]} {$i <= [$box xMax] / $bucket_size} {incr i} {
    for {set j [expr {[$box yMin] / $bucket_size}]} {$j <= [$box yMax] / $bucket_size} {incr j} {
      lappend cells($i,$j) $inst
    }
  }
}

# Markers
set table [open $::env(MARKERS)]
gets $table header
set named 0
while {[gets $table line] >= 0} {
  lassign [split $line "\t"] number verdict ratio layer x_um y_um
  set x [expr {round($x_um * $dbu)}]
  set y [expr {round($y_um * $dbu)}]
  set name ""
  foreach tile $tiles {
    if {[distance [$tile getBBox] $x $y] == 0} {
      lassign [nearest_pin $tile $x $y 1] iterm gap
      if {$iterm ne ""} {
        set name [format "in %s, nearest pin %s (%.1f um) on net %s" [$tile getName] \
          [[$iterm getMTerm] getName] [expr {$gap / $dbu}] [[$iterm getNet] getName]]
      }
    }
  }
  set key "[expr {$x / $bucket_size}],[expr {$y / $bucket_size}]"
  if {$name eq "" && [info exists cells($key)]} {
    foreach inst $cells($key) {
      if {[distance [$inst getBBox] $x $y] == 0} {
        set inputs {}
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [[$iterm getMTerm] getIoType] eq "INPUT"} {
            lappend inputs "[[$iterm getMTerm] getName] on net [$net getName]"
          }
        }
        if {[llength $inputs] == 1} {
          set name "[$inst getName]/[lindex $inputs 0]"
        } elseif {[llength $inputs] > 1} {
          set name "[$inst getName], one of [join $inputs {, }]"
        }
        if {$name ne ""} {
          break
        }
      }
    }
  }
  if {$name eq ""} {
    set name "no cell found"
  } else {
    incr named
  }
  lappend names($number) $name
  set summary($number) "$verdict ratio $ratio from $layer"
}
close $table

foreach number [lsort -integer [array names names]] {
  puts "Net $number, $summary($number): [join [lsort -unique $names($number)] {; }]"
}
puts "Named $named gates of [llength [array names names]] nets"
