# The ECO'd tile with the spare cells that the ECO uses and their nets highlighted
read_db $::env(DB)
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Nets/*" visible false

# Spares from the ECO report, up to the list of those left out
set block [ord::get_db_block]
set channel [open $::env(REPORT)]
set names {}
foreach line [split [read $channel] \n] {
  if {[string match "Spares left out*" $line]} {
    break
  }
  if {[regexp {^\s+(spare_\S+)\s} $line -> name]} {
    lappend names $name
  }
}
close $channel
if {[llength $names] == 0} {
  error "no spare cells listed in $::env(REPORT)"
}

set nets {}
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "spare $name is not in $::env(DB)"
  }
  select -type Inst -name $name -highlight 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] 1
    }
  }
}
foreach name [dict keys $nets] {
  select -type Net -name $name -highlight 1
}
puts "[llength $names] spare cells and [dict size $nets] nets highlighted"

set die [$block getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -width $::env(WIDTH) $::env(OUT)
