# Antenna areas of the tile's signal pins, from its routed database into its abstract

# Pin areas of the kit's cells. A pin with an entry on several layers has the
# same gate or diffusion behind each, so the largest entry counts.
set channel [open $cell_lef]
set macro ""
set pin ""
foreach line [split [read $channel] "\n"] {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    MACRO { set macro [lindex $words 1] }
    PIN { set pin [lindex $words 1] }
    ANTENNAGATEAREA - ANTENNADIFFAREA {
      set key [list $macro $pin]
      set kind [expr {[lindex $words 0] eq "ANTENNAGATEAREA" ? "gate" : "diff"}]
      set value [lindex $words 1]
      if {![string is double -strict $value]} {
        error "$cell_lef: unread line '$line'"
      }
      if {![info exists cell_area($kind,$key)] || $value > $cell_area($kind,$key)} {
        set cell_area($kind,$key) $value
      }
    }
  }
}
close $channel
if {[array size cell_area] == 0} {
  error "$cell_lef holds no antenna areas"
}

# Areas of each signal pin from its net
set block [ord::get_db_block]
set pin_text [dict create]
set figures [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set name [$bterm getName]
  set direction [$bterm getIoType]
  set net [$bterm getNet]
  if {$direction ni {INPUT OUTPUT} || $net eq "NULL"} {
    error "pin $name: [string tolower $direction] pin without a net, areas not resolved"
  }
  set gate 0.0
  set diff 0.0
  foreach iterm [$net getITerms] {
    set key [list [[$iterm getInst] getMaster] [[$iterm getMTerm] getName]]
    lset key 0 [[lindex $key 0] getName]
    set known 0
    if {[info exists cell_area(gate,$key)] && [$iterm isInputSignal]} {
      set gate [expr {$gate + $cell_area(gate,$key)}]
      set known 1
    }
    if {[info exists cell_area(diff,$key)]} {
      set diff [expr {$diff + $cell_area(diff,$key)}]
      set known 1
    }
    if {!$known} {
      error "pin $name: [join $key /] on its net has no antenna area in $cell_lef"
    }
  }
  if {$direction eq "INPUT" && $gate == 0} {
    error "pin $name: its net reaches no gate inside the tile"
  }
  if {$diff == 0} {
    error "pin $name: no [expr {$direction eq "INPUT" ? "diode" : "driver"}] on its net"
  }
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  set text [list [format "    ANTENNADIFFAREA %.4f LAYER %s ;" $diff $layer]]
  if {$gate > 0} {
    lappend text "    ANTENNAMODEL OXIDE1 ;" [format "      ANTENNAGATEAREA %.4f LAYER %s ;" $gate $layer]
  }
  dict set pin_text $name $text
  dict lappend figures "$direction gate" $gate
  dict lappend figures "$direction diff" $diff
}

# Areas into the abstract, after each pin's USE line
set channel [open $lef_file]
set lines [split [read $channel] "\n"]
close $channel
set written {}
set pin ""
set output {}
foreach line $lines {
  lappend output $line
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "PIN"} {
    set pin [lindex $words 1]
  } elseif {[lindex $words 0] eq "USE" && [dict exists $pin_text $pin]} {
    lappend output {*}[dict get $pin_text $pin]
    lappend written $pin
  }
}
set missing [lmap name [dict keys $pin_text] {expr {$name in $written ? [continue] : $name}}]
if {[llength $missing]} {
  error "$lef_file has no USE line for [llength $missing] signal pins, the first [lindex $missing 0]"
}
set channel [open $lef_file.new w]
puts -nonewline $channel [join $output "\n"]
close $channel
file rename -force $lef_file.new $lef_file

foreach key [lsort [dict keys $figures]] {
  set values [dict get $figures $key]
  puts [format "LEF antenna areas, %s: %d pins, %.4f to %.4f um2" [string tolower $key] [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
