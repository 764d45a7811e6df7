# Tile pins by edge, in lane order

# place_pin notes for every pin that it moved the pin's box inside the die edge
suppress_message PPL 70

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Bit names of a port bus, lowest index first
proc bus {name} {
  set bits {}
  foreach port [get_ports "$name\[*\]"] {
    regexp {\[(\d+)\]$} [get_name $port] -> index
    lappend bits [list $index [get_name $port]]
  }
  if {[llength $bits] == 0} {
    error "no port $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc lane {name lane width} {
  return [lrange [bus $name] [expr {$lane * $width}] [expr {($lane + 1) * $width - 1}]]
}

set lanes [llength [bus out_valid]]
set word_width [expr {[llength [bus up_lane]] / $lanes}]
set sample_width [expr {[llength [bus in_data]] / $lanes}]

# Names evenly between two fractions of an edge, on the layer's track pitch
proc spread {names edge from to layer pitch} {
  global die_width die_height
  set length [expr {$edge in {north south} ? $die_width : $die_height}]
  set count [llength $names]
  set start [expr {$from * $length}]
  set step [expr {($to - $from) * $length / max($count - 1, 1)}]
  if {abs($step) < $pitch} {
    error "[lindex $names 0]: $count pins do not fit between $from and $to of the $edge edge"
  }
  set index 0
  foreach name $names {
    set position [expr {round(($start + $index * $step) / $pitch) * $pitch}]
    switch $edge {
      north { set location [list $position $die_height] }
      south { set location [list $position 0] }
      east  { set location [list $die_width $position] }
      west  { set location [list 0 $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size {0.2 1.0} -force_to_die_boundary
    incr index
  }
}

# North edge
# Link lane j goes into the eighth j of the edge, around (j + 0.5) / 8 of the
# width. Every other group goes into the eighth that holds the point nearest
# its logic, and a group whose point falls on the border of two eighths is
# split between them. Each eighth spreads its pins evenly over its length,
# on the routing tracks and alternately on Metal2 and Metal4, so that the
# top's wires find room in front of every pin.
set track_pitch 0.48
set eighth [expr {$die_width / $lanes}]
set north [lrepeat $lanes {}]

proc north_group {names x} {
  global eighth lanes north
  set position [expr {$x / $eighth}]
  set index [expr {min(int(floor($position + 1e-6)), $lanes - 1)}]
  set parts [list $index $names]
  if {abs($position - round($position)) < 1e-6 && $index > 0} {
    set half [expr {[llength $names] / 2}]
    set parts [list [expr {$index - 1}] [lrange $names 0 $half-1] $index [lrange $names $half end]]
  }
  foreach {index part} $parts {
    if {[llength $part]} {
      lset north $index [concat [lindex $north $index] [list [list $x $part]]]
    }
  }
}

for {set index 0} {$index < $lanes} {incr index} {
  north_group [concat [lane up_lane $index $word_width] [lane down_lane $index $word_width]] \
    [expr {($index + 0.5) * $eighth}]
}

set control [concat rst_n [bus frame_slot] frame_sync frame_swap test_mode scan_en cfg_valid cfg_write [bus cfg_addr]]
north_group clk [expr {0.5 * $die_width}]
north_group $control [expr {0.5 * $die_width}]
north_group [bus cfg_wdata] [expr {0.375 * $die_width}]
north_group [bus cfg_rdata] [expr {0.625 * $die_width}]

# Each chain's input and output together, the chains evenly across
set chains [llength [bus scan_in]]
for {set chain 0} {$chain < $chains} {incr chain} {
  north_group [list [lindex [bus scan_in] $chain] [lindex [bus scan_out] $chain]] \
    [expr {($chain + 0.5) / $chains * $die_width}]
}

set layers {Metal2 Metal4}
set count 0
for {set index 0} {$index < $lanes} {incr index} {
  set names [concat {*}[lmap group [lsort -real -index 0 [lindex $north $index]] {lindex $group 1}]]
  set from [expr {max($index * $eighth, $margin_x)}]
  set to [expr {min(($index + 1) * $eighth, $die_width - $margin_x)}]
  set step [expr {($to - $from) / [llength $names]}]
  if {$step < 2 * $track_pitch} {
    error "[llength $names] pins do not fit into eighth $index of the north edge"
  }
  set slot 0
  foreach name $names {
    set track [expr {round(($from + ($slot + 0.5) * $step) / $track_pitch)}]
    place_pin -pin_name $name -layer [lindex $layers [expr {$count % 2}]] \
      -location [list [expr {$track * $track_pitch}] $die_height] -pin_size {0.2 1.0} -force_to_die_boundary
    incr slot
    incr count
  }
}

# West edge: ingress lanes above the bypass half, lane 0 northmost
set ingress {}
for {set index 0} {$index < $lanes} {incr index} {
  if {$index == $lanes / 2} {
    lappend ingress in_valid
  }
  lappend ingress {*}[lreverse [lane in_data $index $sample_width]]
}
spread $ingress west 0.95 0.50 Metal3 0.42

set bypass_half [expr {[llength [bus byp_in_data]] / 2}]
set bypass_in [concat [lindex [bus byp_in_valid] 1] [lreverse [lane byp_in_data 1 $bypass_half]] \
  [lindex [bus byp_in_valid] 0] [lreverse [lane byp_in_data 0 $bypass_half]]]
spread $bypass_in west 0.40 0.05 Metal3 0.42

# East edge: egress lanes in the same order, the bypass straight across from the west
set egress {}
for {set index 0} {$index < $lanes} {incr index} {
  if {$index == $lanes / 2} {
    lappend egress out_fstart
  }
  lappend egress [lindex [bus out_valid] $index] {*}[lreverse [lane out_data $index $sample_width]]
}
spread $egress east 0.95 0.50 Metal3 0.42

set bypass_out [concat [lindex [bus byp_out_valid] 1] [lreverse [lane byp_out_data 1 $bypass_half]] \
  [lindex [bus byp_out_valid] 0] [lreverse [lane byp_out_data 0 $bypass_half]]]
spread $bypass_out east 0.40 0.05 Metal3 0.42

# Every signal port placed
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0 && [$bterm getSigType] eq "SIGNAL"} {
    error "pin [$bterm getName] has no place"
  }
}
