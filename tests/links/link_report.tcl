# Routed link report: length and slack of the 64 tile-to-spine links and the bypass bus
set lengths_file $::env(LENGTHS)
set timing_files [list slow $::env(TIMING_SLOW) fast $::env(TIMING_FAST)]
set report_file $::env(REPORT)
set misses {}

proc read_rows {file} {
  set channel [open $file]
  set rows {}
  set header ""
  foreach line [split [read $channel] "\n"] {
    if {[string match "#*" $line]} {
      set header [string trimleft $line "# "]
    } elseif {$line ne ""} {
      lappend rows [split $line "\t"]
    }
  }
  close $channel
  return [list $header $rows]
}

# Lengths by link and bit
lassign [read_rows $lengths_file] length_source length_rows
set links {}
foreach row $length_rows {
  lassign $row link bit pin length nets ends far
  if {![dict exists $links $link]} {
    dict set links $link [dict create bits 0 total 0.0 longest 0.0 pin $pin]
  }
  dict set links $link bits [expr {[dict get $links $link bits] + 1}]
  dict set links $link total [expr {[dict get $links $link total] + $length}]
  if {$length > [dict get $links $link longest]} {
    dict set links $link longest $length
  }
  if {[string match "bypass *" $link] && $ends ne $far} {
    lappend misses "$link $bit reaches '$ends', not $far"
  }
}

# Worst slack by link at each corner, and the far ends
set sources {}
set pathless {}
set chains {}
foreach {corner file} $timing_files {
  lassign [read_rows $file] header rows
  lappend sources $header
  set seen {}
  foreach row $rows {
    if {[string match "bypass * chain" [lindex $row 0]]} {
      dict set chains $corner [lindex $row 0] [lindex $row 1] [lrange $row 2 end]
      continue
    }
    lassign $row link bit pin setup hold ends far
    if {![dict exists $links $link]} {
      lappend misses "$link at $corner has no length"
      continue
    }
    dict incr seen $link
    foreach {check value} [list setup $setup hold $hold] {
      set key $check.$corner
      if {$value eq ""} {
        dict incr pathless "$link: bits without a $check path at $corner"
        continue
      }
      if {![dict exists $links $link $key] || $value < [dict get $links $link $key]} {
        dict set links $link $key $value
      }
    }
    if {[string match "up *" $link] || [string match "down *" $link]} {
      if {$ends eq ""} {
        lappend misses "$link bit $bit reaches no register"
      }
      foreach end $ends {
        if {[string first $far $end] != 0} {
          lappend misses "$link bit $bit reaches $end, outside $far"
        }
      }
    }
  }
  dict for {text count} $pathless {
    lappend misses "$text: $count"
  }
  set pathless {}
  dict for {link fields} $links {
    if {![dict exists $seen $link] || [dict get $seen $link] != [dict get $fields bits]} {
      lappend misses "$link has [expr {[dict exists $seen $link] ? [dict get $seen $link] : 0}] bits at $corner, not [dict get $fields bits]"
    }
  }
}

# Table of links
set lines {}
lappend lines "Tile-to-spine links and bypass bus, functional mode"
lappend lines "Inputs: $::env(NOTE)"
lappend lines "Lengths: $length_source"
foreach source $sources {
  lappend lines "Slack: $source"
}
lappend lines ""
set row_format "%-24s %-24s %4s %11s %10s %8s %8s %8s %8s"
lappend lines [format $row_format link "tile pins" bits "total (um)" "longest" "setup" "hold" "setup" "hold"]
lappend lines [format $row_format "" "" "" "" "bit (um)" "slow" "slow" "fast" "fast"]
set order {}
foreach way {up down} {
  for {set tile 0} {$tile < 4} {incr tile} {
    for {set lane 0} {$lane < 8} {incr lane} {
      lappend order "$way $tile $lane"
    }
  }
}
foreach row {south north} {
  foreach segment {in across out} {
    lappend order "bypass $row $segment"
  }
}
if {[lsort $order] ne [lsort [dict keys $links]]} {
  lappend misses "the lengths hold links other than the 64 links and 6 bypass segments"
}
foreach link $order {
  if {![dict exists $links $link]} {
    continue
  }
  set fields [dict get $links $link]
  set pins [regsub {_(data|valid)\[\d+\]$} [dict get $fields pin] {_*}]
  set pins [regsub {\[\d+\]$} $pins {[*]}]
  if {[regexp {^(up|down) (\d) (\d)$} $link -> way tile lane]} {
    set name [expr {$way eq "up" ? "up tile $tile to switch $lane" : "down switch $lane to tile $tile"}]
  } else {
    set name $link
  }
  set slacks {}
  set negative {}
  foreach key {setup.slow hold.slow setup.fast hold.fast} {
    if {[dict exists $fields $key]} {
      set value [dict get $fields $key]
      lappend slacks [format %.3f $value]
      if {$value < 0} {
        lappend negative "[string map {. " "} $key] [format %.3f $value] ns"
      }
    } else {
      lappend slacks "none"
    }
  }
  if {[llength $negative]} {
    lappend misses "$name: [join $negative ", "]"
  }
  lappend lines [format $row_format $name $pins [dict get $fields bits] \
    [format %.1f [dict get $fields total]] [format %.1f [dict get $fields longest]] {*}$slacks]
}

# Registers on the bypass bus
# Each bit must pass exactly one register in each tile of its row and none
# in the top, and reach the output port of its own index.
lappend lines ""
lappend lines [format "%-14s %5s %14s  %s" "bypass row" bits "as planned" "other bits"]
foreach row {south north} {
  foreach corner {slow fast} {
    if {![dict exists $chains $corner "bypass $row chain"]} {
      lappend misses "bypass $row has no register count at $corner"
    }
  }
  if {![dict exists $chains slow "bypass $row chain"]} {
    continue
  }
  set good 0
  set others {}
  set bits [dict get $chains slow "bypass $row chain"]
  dict for {bit chain} $bits {
    lassign $chain in_port reached registers out_port tiles
    set counts {}
    foreach register $registers {
      dict incr counts [expr {[regexp {^(u_tile[0-3])/} $register -> tile] ? $tile : "top"}]
    }
    if {$counts eq [dict create [lindex $tiles 0] 1 [lindex $tiles 1] 1] && $reached eq $out_port} {
      incr good
      continue
    }
    set counted "[llength $registers] registers ([join [lmap {owner count} $counts { expr {"$owner $count"} }] ", "])"
    if {$reached ne $out_port} {
      append counted " and reaches '$reached' instead of $out_port"
    }
    lappend others "$in_port: $counted"
    lappend misses "bypass $in_port passes $counted"
  }
  lappend lines [format "%-14s %5d %14d  %s" $row [dict size $bits] $good [join [lrange $others 0 3] "; "]]
}

# Bench figures of the sustained workload
if {[info exists ::env(RST_FILE)]} {
  set bench_log $::env(BENCH_LOG)
  if {![file readable $bench_log]} {
    lappend misses "no workload log at $bench_log"
    set bench_text ""
  } else {
    set channel [open $bench_log]
    set bench_text [read $channel]
    close $channel
  }
  set figures {}
  foreach name {samples_per_cycle latency_cycles workload_start_ns workload_end_ns} {
    if {[regexp -line "^FIGURE $name (\\S+)\$" $bench_text -> value]} {
      dict set figures $name $value
    } else {
      lappend misses "the workload log has no FIGURE $name"
    }
  }
  if {![regexp -line {^BENCH PASS$} $bench_text]} {
    lappend misses "the workload log has no BENCH PASS"
  }
}

# Verdict
lappend lines ""
if {[llength $misses]} {
  foreach miss $misses {
    lappend lines "FAIL link_report: $miss"
  }
} else {
  lappend lines "PASS link_report: every link closes setup and hold at both corners, and every bypass bit passes exactly one register in each tile of its row"
}
set channel [open $report_file w]
puts $channel [join $lines "\n"]
close $channel

# Report in reStructuredText
if {[info exists ::env(RST_FILE)] && [dict size $figures] == 4} {
  set layout $::env(LAYOUT_RUN)
  set extraction $::env(PARASITICS_RUN)
  set bench_run $::env(BENCH_RUN)
  set doc {}
  lappend doc "Link and latency report" "=======================" ""
  lappend doc "This report is generated by \`\`make link-doc\`\` (\`\`tests/links/link_report.tcl\`\`)."
  lappend doc "Lengths come from the routed top of $layout. Slack comes from flat timing of"
  lappend doc "the top's and the tiles' final netlists with the parasitics that sign-off"
  lappend doc "extracted in $extraction, in functional mode, with 5% OCV and the"
  lappend doc "specification's uncertainty. Do not edit it by hand."
  lappend doc ""
  lappend doc "Tile-to-spine links" "-------------------" ""
  lappend doc "Each link is 17 wires (16 data bits and the valid bit), from a tile's"
  lappend doc "ingress output register to a middle switch (up) or from a middle switch"
  lappend doc "to a tile's egress input register (down). The length is the routed"
  lappend doc "length of all 17 wires, buffers included, and of the longest one. The"
  lappend doc "slack is that of the link's worst bit, in ns."
  lappend doc ""
  set rule "==========================  =======  =======  ======  ======  ======  ======"
  lappend doc $rule
  lappend doc [format "%-26s  %7s  %7s  %6s  %6s  %6s  %6s" link "total" longest setup hold setup hold]
  lappend doc [format "%-26s  %7s  %7s  %6s  %6s  %6s  %6s" "" "(um)" "(um)" slow slow fast fast]
  lappend doc $rule
  set worst_link {}
  foreach link $order {
    if {![string match "up *" $link] && ![string match "down *" $link]} {
      continue
    }
    regexp {^(up|down) (\d) (\d)$} $link -> way tile lane
    set name [expr {$way eq "up" ? "tile $tile to switch $lane" : "switch $lane to tile $tile"}]
    set fields [dict get $links $link]
    set values [lmap key {setup.slow hold.slow setup.fast hold.fast} { dict get $fields $key }]
    lappend doc [format "%-26s  %7.0f  %7.0f  %6.3f  %6.3f  %6.3f  %6.3f" "$way, $name" \
      [dict get $fields total] [dict get $fields longest] {*}$values]
    foreach key {longest setup.slow hold.slow setup.fast hold.fast} value [list [dict get $fields longest] {*}$values] {
      if {![dict exists $worst_link $key]
          || ($key eq "longest" ? $value > [dict get $worst_link $key] : $value < [dict get $worst_link $key])} {
        dict set worst_link $key $value
        dict set worst_link $key.link "$way, $name"
      }
    }
  }
  lappend doc $rule ""
  lappend doc "The worst of the 64 links:" ""
  lappend doc "======================  ========  ==========================="
  lappend doc "figure                  value     link"
  lappend doc "======================  ========  ==========================="
  foreach {key text unit} {longest "longest wire" um setup.slow "setup, slow corner" ns hold.slow "hold, slow corner" ns \
      setup.fast "setup, fast corner" ns hold.fast "hold, fast corner" ns} {
    set value [dict get $worst_link $key]
    set shown [expr {$unit eq "um" ? [format "%.0f um" $value] : [format "%.3f ns" $value]}]
    lappend doc [format "%-22s  %-8s  %s" $text $shown [dict get $worst_link $key.link]]
  }
  lappend doc "======================  ========  ===========================" ""

  lappend doc "Bypass bus" "----------" ""
  lappend doc "Bits 63:0 and valids 1:0 cross the south row (tiles 0 and 1), the rest the"
  lappend doc "north row (tiles 2 and 3). Every bit is traced from its input port to its"
  lappend doc "output port through the timing graph, and the registers on the way are"
  lappend doc "counted. Each bit must pass one register in each tile of its row and none"
  lappend doc "in the top, which makes the two cycles across the block."
  lappend doc ""
  lappend doc "=====  ====  ===================  ==========  ========  ========  ========"
  lappend doc [format "%-5s  %4s  %-19s  %-10s  %8s  %8s  %8s" row bits "one register a tile" cycles "in (um)" "across" "out (um)"]
  lappend doc "=====  ====  ===================  ==========  ========  ========  ========"
  foreach row {south north} {
    set bits [dict get $chains slow "bypass $row chain"]
    set lengths [lmap segment {in across out} { format %.0f [dict get $links "bypass $row $segment" longest] }]
    lappend doc [format "%-5s  %4d  %-19s  %-10s  %8s  %8s  %8s" $row [dict size $bits] "[dict size $bits] of [dict size $bits]" 2 {*}$lengths]
  }
  lappend doc "=====  ====  ===================  ==========  ========  ========  ========" ""
  lappend doc "The lengths are those of the longest bit of each segment: from the west"
  lappend doc "edge to the first tile, between the tiles, and from the second tile to the"
  lappend doc "east edge. The worst slack of the segments, in ns:" ""
  lappend doc "======================  ======  ======  ======  ======"
  lappend doc "segment                 setup   hold    setup   hold"
  lappend doc "                        slow    slow    fast    fast"
  lappend doc "======================  ======  ======  ======  ======"
  foreach row {south north} {
    foreach segment {in across out} {
      set fields [dict get $links "bypass $row $segment"]
      lappend doc [format "%-22s  %6.3f  %6.3f  %6.3f  %6.3f" "$row, $segment" \
        {*}[lmap key {setup.slow hold.slow setup.fast hold.fast} { dict get $fields $key }]]
    }
  }
  lappend doc "======================  ======  ======  ======  ======" ""

  lappend doc "Latency and throughput" "----------------------" ""
  lappend doc "Both figures come from the testbench's sustained workload in $bench_run."
  lappend doc "Every lane of the four ingress ports carries a valid sample in every"
  lappend doc "cycle, through a permutation map and with the same programmed delay on"
  lappend doc "every port. The throughput counts the valid egress samples over a window"
  lappend doc "of 4,000 cycles that starts 300 cycles after the traffic. The latency is"
  lappend doc "the cycle of the first valid egress sample less that of the first"
  lappend doc "ingress sample and the programmed delay. The testbench fails unless the"
  lappend doc "latency is 20 cycles and every egress lane is valid in every cycle of"
  lappend doc "the window."
  lappend doc ""
  lappend doc "============================  =========  =====================  ================"
  lappend doc "figure                        measured   specification          window (ns)"
  lappend doc "============================  =========  =====================  ================"
  set window [format "%.0f to %.0f" [dict get $figures workload_start_ns] [dict get $figures workload_end_ns]]
  lappend doc [format "%-28s  %-9s  %-21s  %s" "samples per cycle" [dict get $figures samples_per_cycle] "32" $window]
  lappend doc [format "%-28s  %-9s  %-21s  %s" "latency beyond the delay" "[dict get $figures latency_cycles] cycles" "at most 22 cycles" $window]
  lappend doc "============================  =========  =====================  ================"
  lappend doc "" "Result" "------" ""
  if {[llength $misses]} {
    lappend doc "The report finds these misses:" ""
    foreach miss $misses {
      lappend doc "- $miss"
    }
  } else {
    lappend doc "Every link closes setup and hold at both corners, every bypass bit passes"
    lappend doc "exactly one register in each tile of its row, and the workload meets both"
    lappend doc "figures."
  }
  set channel [open $::env(RST_FILE) w]
  puts $channel [join $doc "\n"]
  close $channel
  puts "INFO wrote $::env(RST_FILE)"
}
puts [join $lines "\n"]
exit [expr {[llength $misses] > 0}]
