# Insertion delay from each clock port to the register and SRAM clock pins, flat, at one corner
source tests/flat/flat_session.tcl
set out_file $::env(OUT_FILE)

proc group {pin} {
  set name [get_full_name $pin]
  if {[string match u_tile?/* $name]} {
    return tiles
  }
  if {[get_property [$pin instance] ref_name] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
    return srams
  }
  return top
}

# Rising edge, midway between early and late
set times {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    error "[get_full_name $pin] has no clock arrival"
  }
  foreach clock [get_property $pin clocks] {
    dict lappend times [list [get_name $clock] [group $pin]] [expr {($early + $late) / 2.0}]
  }
}

set channel [open $out_file w]
dict for {key values} $times {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $channel [join [list {*}$key $corner [llength $values] \
    [format %.3f [tcl::mathfunc::min {*}$values]] [format %.3f $mean] [format %.3f [tcl::mathfunc::max {*}$values]]] "\t"]
}
close $channel
puts "INFO clock arrivals written to $out_file"
