# Slack of each link bit and the registers on each bypass bit, flat, at one corner
source [file dirname [info script]]/../flat/flat_session.tcl
source [file dirname [info script]]/link_bits.tcl
set out_file $::env(OUT_FILE)

set registers {}
foreach inst [all_registers -edge_triggered -cells] {
  dict set registers [get_full_name $inst] 1
}

proc output_pins {inst} {
  set found {}
  set pins [$inst pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[sta::pin_direction $pin] eq "output"} {
      lappend found $pin
    }
  }
  $pins finish
  return $found
}

proc input_pins {inst} {
  set found {}
  set pins [$inst pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[sta::pin_direction $pin] eq "input"} {
      lappend found $pin
    }
  }
  $pins finish
  return $found
}

# Leaf loads and drivers on the whole net of a pin, across the hierarchy
proc net_pins {pin kind} {
  set found {}
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {$other eq $pin || [$other is_hierarchical]} {
      continue
    }
    set direction [sta::pin_direction $other]
    if {[$other is_top_level_port]} {
      set direction [expr {$direction eq "input" ? "output" : "input"}]
    }
    if {$kind eq "load" && $direction eq "input" || $kind eq "driver" && $direction eq "output"} {
      lappend found $other
    }
  }
  $connected finish
  return $found
}

# Registers (by their data input D) and output ports reached from driver
# or load pins through logic. Scan, reset and clock inputs reach no link here.
proc reached_after {pins} {
  set ends {}
  set seen {}
  set loads {}
  foreach pin $pins {
    if {[sta::pin_direction $pin] eq "input" && ![$pin is_top_level_port]} {
      lappend loads $pin
    } else {
      lappend loads {*}[net_pins $pin load]
    }
  }
  while {[llength $loads]} {
    set loads [lassign $loads load]
    if {[$load is_top_level_port]} {
      lappend ends [get_full_name $load]
      continue
    }
    set inst [$load instance]
    set name [get_full_name $inst]
    if {[dict exists $::registers $name]} {
      if {[$load port_name] eq "D"} {
        lappend ends $name
      }
      continue
    }
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    foreach output [output_pins $inst] {
      lappend loads {*}[net_pins $output load]
    }
  }
  return [lsort -unique $ends]
}

# Registers and input ports that drive a pin through logic
proc reached_before {pin} {
  set ends {}
  set waiting [list $pin]
  set seen {}
  while {[llength $waiting]} {
    set waiting [lassign $waiting to]
    foreach driver [net_pins $to driver] {
      if {[$driver is_top_level_port]} {
        lappend ends [get_full_name $driver]
        continue
      }
      set inst [$driver instance]
      set name [get_full_name $inst]
      if {[dict exists $::registers $name]} {
        lappend ends $name
        continue
      }
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      lappend waiting {*}[input_pins $inst]
    }
  }
  return [lsort -unique $ends]
}

# Slack of one link bit
# The slack at a pin is that of the worst path through it. The bit's
# crossing pins are the loads on the far side of the tile boundary, inside
# the tile for an input and outside it for an output.
proc crossing_loads {tile pin way} {
  set loads {}
  foreach load [net_pins [get_pins $tile/$pin] load] {
    set inside [string match $tile/* [get_full_name $load]]
    if {$inside == ($way eq "in")} {
      lappend loads $load
    }
  }
  return $loads
}

proc worst_slack {loads side} {
  set worst ""
  foreach load $loads {
    set slack [get_property $load slack_$side]
    if {[string is double -strict $slack] && abs($slack) < 1e6 && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

set channel [open $out_file w]
puts $channel "# Link bit slack in ns at $corner, from $top_netlist and $top_spef"
foreach entry $link_bits {
  lassign $entry link bit tile pin way far
  set loads [crossing_loads $tile $pin $way]
  if {![llength $loads]} {
    error "$tile/$pin has no load on the far side of the boundary"
  }
  set setup [worst_slack $loads max]
  set hold [worst_slack $loads min]

  # Units at the far end, which the report holds against the plan
  if {[string match "up *" $link]} {
    set ends [reached_after $loads]
  } elseif {[string match "down *" $link]} {
    set ends [reached_before [get_pins $tile/$pin]]
  } else {
    set ends {}
  }
  puts $channel [join [list $link $bit $tile/$pin $setup $hold [join [lsort -unique $ends] " "] $far] "\t"]
}

# Registers on each bypass bit, from its input port to its output port
foreach entry $link_bits {
  lassign $entry link bit tile pin way far
  if {[regexp {^bypass (\w+) (in|out)$} $link -> row segment]} {
    dict set bypass $row $bit $segment [list $tile $far]
  }
}
dict for {row bits} $bypass {
  dict for {bit ends} $bits {
    lassign [dict get $ends in] first in_port
    lassign [dict get $ends out] second out_port
    set chain {}
    set from [sta::get_port_pin [get_ports $in_port]]
    set reached ""
    for {set step 0} {$step < 8} {incr step} {
      set ends [reached_after $from]
      set next_registers [lmap end $ends { expr {[dict exists $registers $end] ? $end : [continue]} }]
      set ports [lmap end $ends { expr {[string match byp_out_* $end] ? $end : [continue]} }]
      if {[llength $next_registers] == 1 && ![llength $ports]} {
        lappend chain [lindex $next_registers 0]
        set from [output_pins [get_cells [lindex $next_registers 0]]]
        continue
      }
      set reached [join [concat $ports $next_registers] " "]
      break
    }
    puts $channel [join [list "bypass $row chain" $bit $in_port $reached [join $chain " "] $out_port "$first $second"] "\t"]
  }
}
close $channel
puts "INFO [llength $link_bits] link bits written to $out_file"
