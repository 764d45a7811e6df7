# Slack of the top with the tiles' Liberty models against flat timing, one mode at one corner
set label $::env(LABEL)
set boundary_margin $::env(BOUNDARY_MARGIN)
set top_margin $::env(TOP_MARGIN)
set misses {}

proc read_slacks {file} {
  if {![file readable $file]} {
    error "missing input $file"
  }
  set channel [open $file]
  set slacks {}
  foreach line [split [read $channel] "\n"] {
    if {$line eq "" || [string match "#*" $line]} {
      continue
    }
    set fields [split $line "\t"]
    dict set slacks [lindex $fields 0] [lrange $fields 1 end]
  }
  close $channel
  if {![dict size $slacks]} {
    error "$file holds no slack"
  }
  return $slacks
}

set flat [read_slacks $::env(FLAT_FILE)]
set pairs {}
set beyond {}
set model [read_slacks $::env(MODEL_FILE)]

# Top's own paths
# Both sessions read the same netlist and parasitics of the top, so its own
# paths may differ only by the reference register that the port budgets count from.
puts [format "%-22s %10s %10s %10s" "$label" "flat (ns)" "model (ns)" "difference"]
foreach check {setup hold} {
  set key "top $check"
  foreach view {flat model} {
    if {![dict exists [set $view] $key]} {
      error "the $view slack has no line '$key'"
    }
  }
  set flat_slack [lindex [dict get $flat $key] 0]
  set model_slack [lindex [dict get $model $key] 0]
  if {"none" in [list $flat_slack $model_slack]} {
    lappend misses "$key: no path, flat $flat_slack, model $model_slack"
    continue
  }
  set difference [expr {$model_slack - $flat_slack}]
  puts [format "%-22s %10.3f %10.3f %10.3f" $key $flat_slack $model_slack $difference]
  if {abs($difference) > $top_margin} {
    lappend misses [format "%s differs by %.3f ns, over %.3f ns" $key $difference $top_margin]
  }
}

# Pins timed in one view only
set only {}
dict for {pin slacks} $flat {
  if {[string match "top *" $pin]} {
    continue
  }
  if {![dict exists $model $pin]} {
    lappend misses "$pin is in the flat slack only"
    continue
  }
  if {[lindex $slacks 0] ne [lindex [dict get $model $pin] 0]} {
    lappend misses "$pin is an [lindex $slacks 0]put flat and an [lindex [dict get $model $pin] 0]put in the model"
    continue
  }
  foreach side {1 2} check {setup hold} {
    set flat_slack [lindex $slacks $side]
    set model_slack [lindex [dict get $model $pin] $side]
    if {($flat_slack eq "none") != ($model_slack eq "none")} {
      dict lappend only $check $pin
    } elseif {$flat_slack ne "none"} {
      dict set pairs $pin $check [list $flat_slack $model_slack]
    }
  }
}
foreach pin [dict keys $model] {
  if {![dict exists $flat $pin]} {
    lappend misses "$pin is in the model's slack only"
  }
}
dict for {check pins} $only {
  lappend misses "[llength $pins] tile pins have a $check path in one view only ([lrange $pins 0 3])"
}

# Worst path across each tile boundary
set worst {}
set spread {}
dict for {pin checks} $pairs {
  set tile [lindex [split $pin /] 0]
  set way [lindex [dict get $flat $pin] 0]
  dict for {check values} $checks {
    lassign $values flat_slack model_slack
    foreach view {flat model} value [list $flat_slack $model_slack] {
      set key [list $tile $way $check $view]
      if {![dict exists $worst $key] || $value < [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $value $pin]
      }
    }
    set difference [expr {$model_slack - $flat_slack}]
    if {![dict exists $spread $check] || abs($difference) > abs([lindex [dict get $spread $check] 0])} {
      dict set spread $check [list $difference $pin]
    }
    if {abs($difference) > $boundary_margin} {
      dict incr beyond $check
    }
  }
}
puts ""
puts [format "%-8s %-4s %-6s %10s %10s %10s  %s" tile way check "flat (ns)" "model (ns)" difference "pins (flat, model)"]
foreach tile {u_tile0 u_tile1 u_tile2 u_tile3} {
  foreach way {in out} {
    foreach check {setup hold} {
      if {![dict exists $worst [list $tile $way $check flat]]} {
        lappend misses "$tile $way $check has no path"
        continue
      }
      lassign [dict get $worst [list $tile $way $check flat]] flat_slack flat_pin
      lassign [dict get $worst [list $tile $way $check model]] model_slack model_pin
      set difference [expr {$model_slack - $flat_slack}]
      puts [format "%-8s %-4s %-6s %10.3f %10.3f %10.3f  %s, %s" $tile $way $check \
        $flat_slack $model_slack $difference $flat_pin $model_pin]
      if {abs($difference) > $boundary_margin} {
        lappend misses [format "%s %s %s: worst slack differs by %.3f ns, over %.3f ns (flat %s, model %s)" \
          $tile $way $check $difference $boundary_margin $flat_pin $model_pin]
      }
    }
  }
}

# Spread over single pins, for the record
puts ""
dict for {check values} $spread {
  lassign $values difference pin
  set count [expr {[dict exists $beyond $check] ? [dict get $beyond $check] : 0}]
  puts [format "INFO %s %s: largest pin difference %.3f ns at %s, %d pins beyond %.3f ns" \
    $label $check $difference $pin $count $boundary_margin]
}

# Verdict
if {[llength $misses]} {
  foreach miss $misses {
    puts "FAIL model_timing.$label: $miss"
  }
  exit 1
}
puts "PASS model_timing.$label: the top with the tiles' models is within [format %.3f $boundary_margin] ns of flat timing at every tile boundary"
