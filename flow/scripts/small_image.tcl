# Small layout picture for the README and runs/, rendered offscreen
read_db $::env(DB)
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
if {[info exists ::env(AREA)]} {
  set area $::env(AREA)
}
save_image -area $area -width $::env(WIDTH) $::env(OUT)
