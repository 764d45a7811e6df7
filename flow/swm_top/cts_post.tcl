# Balance of the compute clock's taps, sourced by the top's clock tree stage
set tile_latencies [dict create slow [tile_latency MACRO_SLOW_LIBS] fast [tile_latency MACRO_FAST_LIBS]]

# Nominal delays
# The derates are taken off until the constraints are read again, so that an
# arrival here is the midpoint of early and late that the flat skew check
# reads, also for the tiles, whose views give their latency without derates.
unset_timing_derate
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Arrivals with the leaves built
clock_report $clk_taps "leaves built"
foreach kind {register gate tree_gate sram tile} {
  set times {}
  set latencies {}
  foreach tap $clk_taps {
    lassign $tap input - - name tap_kind
    if {$tap_kind ne $kind} continue
    set time [tap_arrival $tap]
    lappend times $time
    lappend latencies [expr {$time - [arrival $input max]}]
  }
  lassign [stats $times] low high
  lassign [stats $latencies] latency_low latency_high
  puts [format "leaves built, slow: %d %s taps from %.3f to %.3f ns, %.3f to %.3f ns after the tap's input" \
    [llength $times] $kind $low $high $latency_low $latency_high]
}

# Branch pads
# A tap is timed by the midpoint of its registers' arrivals at the slow
# corner: for a gate tap the registers behind its gates, for an SRAM its pins
# plus the advance they must have, for a tile its pin plus the tile's own
# latency. From the hub down, each branch that runs ahead of its latest sibling gets
# pads ahead of it, which serve the whole branch.
proc balance {name} {
  set node $::clock_nodes($name)
  lassign $node - - - - kind branches
  if {$kind ne "node"} {
    return [tap_arrival $node]
  }
  set times [lmap branch $branches { balance [lindex $branch 1] }]
  set latest [tcl::mathfunc::max {*}$times]
  foreach branch $branches time $times {
    lassign $branch entry child
    set count [expr {int(($latest - $time) / $::clock_pad_delay)}]
    for {set step 0} {$step < $count} {incr step} {
      add_buffer $::clock_pad_buffer [list $entry] {*}[pin_centre $entry] "${child}_branch_pad_$step"
      incr ::pad_count
    }
  }
  return $latest
}
set pad_count 0
balance clk_hub
detailed_placement
estimate_parasitics -placement

# The pads' own delay, as placed, for the rounds below
set delays {}
foreach inst [$block getInsts] {
  if {[string match *_branch_pad_* [$inst getName]]} {
    lappend delays [expr {[arrival [$inst findITerm X] max] - [arrival [$inst findITerm A] max]}]
  }
}
if {[llength $delays]} {
  set clock_pad_delay [lindex [stats $delays] 2]
}
puts [format "tap balance, branches: %d pad buffers of %.3f ns" $pad_count $clock_pad_delay]

# Tap pads
# The taps are measured again in each round and padded up to the latest tap
# of the first round. A pad's delay varies by a few tens of ps with its place, so a
# moving target would climb with every tap that a round overshoots.
set target ""
for {set round 1} {$round <= 3} {incr round} {
  set arrivals [lmap tap $clk_taps { tap_arrival $tap }]
  lassign [stats $arrivals] earliest latest
  if {$target eq ""} {
    set target $latest
  }
  puts [format "tap balance, round %d: taps from %.3f to %.3f ns, target %.3f ns" $round $earliest $latest $target]
  set pads 0
  foreach tap $clk_taps time $arrivals {
    lassign $tap input x y name
    set count [expr {int(round(($target - $time) / $clock_pad_delay))}]
    for {set step 0} {$step < $count} {incr step} {
      add_buffer $clock_pad_buffer [list $input] $x $y "${name}_pad_${round}_$step"
      incr pads
    }
  }
  puts "tap balance, round $round: $pads pad buffers"
  if {$pads == 0} break
  detailed_placement
  estimate_parasitics -placement
}
clock_report $clk_taps "taps balanced"
