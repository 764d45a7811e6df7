# ECO stage: timing and electrical repair on the routed database, then routing of the changed nets
source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
open_stage $out_dir/route.odb
set_propagated_clock [all_clocks]
source $level_dir/eco_settings.tcl

set block [ord::get_db_block]
set start [clock seconds]
file mkdir $out_dir/reports

# Router markers of the detailed route
set markers_before -1
foreach category [$block getMarkerCategories] {
  if {[$category getName] eq "DRC"} {
    set markers_before [$category getMarkerCount]
  }
}
if {$markers_before < 0} {
  error "eco: route.odb holds no DRC markers of the detailed router"
}
puts "eco: $markers_before router markers in route.odb"

# Nets named like an instance
# The SPEF reader takes a node of such a net for a pin of the instance and
# drops it (STA-1652), so these nets take the suffix of the final stage first.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set suffix 0
  while {[$block findNet "${name}_net$suffix"] ne "NULL" || [$block findInst "${name}_net$suffix"] ne "NULL"} {
    incr suffix
  }
  $net rename "${name}_net$suffix"
  incr renamed
}
puts "eco: $renamed nets renamed apart from the instances of the same name"

# Extracted parasitics
# Extraction runs in a session of its own on a copy of the database, because
# it rewrites the wires in an order that the detailed router then reads as
# non-orthogonal (DRT-1010 on 103 nets). The resizer estimates the nets that
# it changes from placement, and every other net keeps its extracted values,
# which are read after the estimate.
set script_dir [file dirname [info script]]
proc read_extracted_parasitics {name} {
  set prefix $::out_dir/eco_$name
  write_db $prefix.odb
  exec env ECO_DB=$prefix.odb SPEF_PREFIX=$prefix EXTRACTION_SCALE=$::extraction_scale \
    openroad -no_init -exit -threads $::env(THREADS) $::script_dir/eco_parasitics.tcl >@ stdout 2>@ stderr
  foreach {corner scale} $::extraction_scale {
    read_spef -corner $corner ${prefix}_$corner.spef
    file delete ${prefix}_$corner.spef
  }
  file delete $prefix.odb
}

# Setup in functional mode holds the test straps as the constraints do
proc hold_test_straps {held} {
  if {$held} {
    set_case_analysis 0 [get_ports scan_en]
  } else {
    unset_case_analysis [get_ports scan_en]
  }
}

proc report_eco_timing {name} {
  hold_test_straps 1
  stage_summary "eco $name, functional"
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  hold_test_straps 0
  stage_summary "eco $name, test straps free"
}

proc net_connections {} {
  set connections [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set connections [$net getName] [lsort $pins]
  }
  return $connections
}

proc instance_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Rounds
# The resizer judges the nets that it changes by placement estimates, so a
# path that it mends can miss again on its routed wires. A round ends with the
# changed nets routed, and the next round starts from their extraction. The
# stage stops at the first round whose extraction shows no setup, hold,
# slew, capacitance or antenna miss. Fanout is left to the repair itself,
# since OpenSTA counts antenna diodes as fanout and sign-off does not. On
# top-eco-17 the last round's routes left five slew and six capacitance
# misses that no round was left to see.
proc eco_clean {} {
  hold_test_straps 1
  set setup [sta::worst_slack_cmd max]
  hold_test_straps 0
  set hold [sta::worst_slack_cmd min]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  return [expr {$setup >= 0 && $hold >= 0 && $electrical == 0 && [check_antennas] == 0}]
}

set masters_start [instance_masters]
set all_touched {}
for {set eco_round 1} {$eco_round <= $eco_rounds} {incr eco_round} {
  set eco_pass [expr {$eco_round == 1 ? "before" : "round$eco_round"}]
  estimate_parasitics -placement
  read_extracted_parasitics $eco_pass
  report_eco_timing $eco_pass
  if {$eco_round > 1 && [eco_clean]} {
    puts "eco: round $eco_round not needed"
    break
  }
  set connections_before [net_connections]
  set masters_before [instance_masters]

  # The level's own clock changes on the extracted tree, in the first round
  if {$eco_round == 1 && [info exists eco_clock_script]} {
    source $eco_clock_script
  }

  # The level's own antenna changes, in the first round. Cells that it moves
  # are listed in eco_unlocked, so that legalization may move them too.
  set eco_unlocked [dict create]
  if {$eco_round == 1 && [info exists eco_antenna_script]} {
    source $eco_antenna_script
  }

  # Hold misses on routed wires
  # From the second round, an endpoint that still misses hold on its
  # extracted wires was mended before on estimates that its route did not
  # bear out (an SRAM data pin in top-eco-8, by about 0.07 ns). Its capture
  # clock pins get a larger hold uncertainty while hold is repaired. A delay
  # cell put in by insert_buffer on such a net stopped OpenSTA (an assertion
  # in its delay tables), since the net still carries extracted parasitics.
  set routed_misses {}
  if {$eco_round > 1} {
    hold_test_straps 0
    foreach end [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
      foreach pin [get_pins -of_objects [get_cells -of_objects [$end pin]]] {
        if {[string match *CLK [get_property $pin lib_pin_name]]} {
          lappend routed_misses $pin
        }
      }
      puts "eco: hold miss on routed wires at [get_full_name [$end pin]]"
    }
  }

  # Hold buffers no longer needed
  proc min_arrival {pin edge} {
    get_property [get_pins $pin] arrival_min_$edge
  }

  hold_test_straps 1
  set candidates {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $eco_hold_cells} continue
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$inst getName]/[[$iterm getMTerm] getName]
      } elseif {[$iterm isOutputSignal]} {
        set output [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
    set slack [get_property [get_pins $output] slack_max]
    if {[string is double -strict $slack] && $slack < $eco_setup_margin} {
      lappend candidates [list $slack [$inst getName] $input $output]
    }
  }

  hold_test_straps 0
  set removed {}
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate setup name input output
    set hold [get_property [get_pins $output] slack_min]
    if {![string is double -strict $hold]} continue
    set delay [expr {max([min_arrival $output rise] - [min_arrival $input rise], \
      [min_arrival $output fall] - [min_arrival $input fall])}]
    if {$hold - $delay < $eco_hold_margin} continue
    # remove_buffers strips every buffer when its list is empty, so it gets exactly one
    set cells [get_cells $name]
    if {[llength $cells] != 1} {
      error "eco: hold buffer $name not found"
    }
    remove_buffers $cells
    lappend removed $name
  }
  puts "eco: [llength $removed] of [llength $candidates] hold buffers on failing setup paths removed"

  # Slew, capacitance and fanout
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin -verbose

  # Clock drivers over the fanout limit
  # The tree's root can end up with more sinks than the kit allows. Each such
  # driver gets copies on its own input net, each taking a share of the sinks
  # in order of x, so every sink keeps the same depth in the tree.
  set split_drivers 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver NULL
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
        lappend sinks [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
      }
    }
    if {$driver eq "NULL" || [llength $sinks] <= $clock_max_fanout} continue
    set driver_inst [$driver getInst]
    set input_net NULL
    foreach iterm [$driver_inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input_mterm [[$iterm getMTerm] getName]
        set input_net [$iterm getNet]
      }
    }
    set groups [expr {int(ceil([llength $sinks] / double($clock_max_fanout)))}]
    set share [expr {int(ceil([llength $sinks] / double($groups)))}]
    set sinks [lsort -integer -index 0 $sinks]
    for {set group 1} {$group < $groups} {incr group} {
      set name "[$driver_inst getName]_split$group"
      set copy [odb::dbInst_create $block [$driver_inst getMaster] $name]
      set copy_net [odb::dbNet_create $block "${name}_net"]
      $copy_net setSigType CLOCK
      [$copy findITerm $input_mterm] connect $input_net
      [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
      set xs 0
      set ys 0
      set members [lrange $sinks [expr {$group * $share}] [expr {($group + 1) * $share - 1}]]
      foreach member $members {
        set iterm [lindex $member 1]
        lassign [[$iterm getInst] getLocation] x y
        incr xs $x
        incr ys $y
        $iterm disconnect
        $iterm connect $copy_net
      }
      $copy setLocation [expr {$xs / [llength $members]}] [expr {$ys / [llength $members]}]
      $copy setPlacementStatus PLACED
      incr split_drivers
    }
  }
  global_connect
  puts "eco: $split_drivers clock driver copies added for the fanout limit"

  # Drivers that repair_design leaves over a limit
  # On extracted wires a few nets stay over their slew or capacitance limit
  # after repair_design, round after round (in top-fp-2 a 1,200 um net behind
  # an o21ai_1 in the reset bypass, and a buf_2 into a tile's in_valid). Each
  # such net's driver takes the next drive strength of its cell. Where the kit
  # has none, a buffer beside the driver takes over the net's loads.
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set over_report [sta::redirect_string_end]
  set over_drivers [dict create]
  foreach line [split $over_report "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $line -> pin_name]} continue
    foreach net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]] {
      foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin direction] eq "output"} {
          dict set over_drivers [get_full_name $pin] [get_full_name $net]
        }
      }
    }
  }
  set resized_drivers 0
  set drive_buffers 0
  dict for {driver net_name} $over_drivers {
    set inst [$block findInst [file dirname $driver]]
    if {$inst eq "NULL" || [[$inst getMaster] getType] ne "CORE"} {
      puts "eco: no drive repair for $driver, which is not a standard cell"
      continue
    }
    set master [[$inst getMaster] getName]
    set stronger {}
    if {[regexp {^(.*_)(\d+)$} $master -> base strength]} {
      foreach cell [get_lib_cells -quiet */${base}*] {
        set name [get_name $cell]
        if {[regexp "^${base}(\\d+)\$" $name -> size] && $size > $strength && $name ni $dont_use_cells
            && ($stronger eq {} || $size < [lindex $stronger 1])} {
          set stronger [list $name $size]
        }
      }
    }
    if {$stronger ne {}} {
      replace_cell [$inst getName] [lindex $stronger 0]
      puts "eco: $driver over a limit, [$inst getName] $master resized to [lindex $stronger 0]"
      incr resized_drivers
      continue
    }
    set loads {}
    foreach pin [get_pins -of_objects [get_nets $net_name]] {
      if {[get_property $pin direction] eq "input"} {
        lappend loads [get_full_name $pin]
      }
    }
    lassign [$inst getLocation] x y
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    insert_buffer -buffer_cell $eco_drive_buffer -net $net_name -load_pins $loads \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_drive_$drive_buffers -net_name eco_drive_net_$drive_buffers
    puts "eco: $driver over a limit, $eco_drive_buffer eco_drive_$drive_buffers takes its [llength $loads] loads"
    incr drive_buffers
  }
  puts "eco: $resized_drivers drivers resized and $drive_buffers buffers added for nets over a limit"

  # Setup with the straps held, hold with them free
  hold_test_straps 1
  repair_timing -setup -setup_margin $eco_setup_margin -verbose
  hold_test_straps 0
  if {[llength $routed_misses]} {
    set_clock_uncertainty -hold $eco_routed_hold_uncertainty $routed_misses
  }
  repair_timing -hold -setup_margin 0 -hold_margin $eco_hold_margin -verbose
  if {[llength $routed_misses]} {
    unset_clock_uncertainty -hold $routed_misses
  }

  # Remaining hold misses
  # repair_timing can leave a few endpoints behind (RSZ-0064), so each gets a
  # delay cell in front of its own pin where its setup slack allows.
  set delay_cells 0
  set skipped {}
  for {set round 0} {$round < $eco_delay_rounds} {incr round} {
    set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]
    if {[llength $ends] == 0} break
    foreach end $ends {
      set pin [$end pin]
      set pin_name [get_full_name $pin]
      set net [get_nets -of_objects $pin]
      set setup [get_property $pin slack_max]
      if {[llength $net] != 1 || ([string is double -strict $setup] && $setup < $eco_delay_setup_slack)} {
        dict set skipped $pin_name 1
        continue
      }
      if {[catch {insert_buffer -buffer_cell $eco_delay_cell -net [get_full_name $net] -load_pins $pin_name \
        -buffer_name eco_hold_$delay_cells -net_name eco_hold_net_$delay_cells} message]} {
        puts "eco: no delay cell for $pin_name: $message"
        dict set skipped $pin_name 1
        continue
      }
      incr delay_cells
    }
  }
  puts "eco: $delay_cells delay cells inserted, [dict size $skipped] hold endpoints left as they were"

  # Placement of new and resized cells
  # Every cell that the ECO did not change is locked, so that legalization
  # moves only the new and resized ones.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters_before $name]} continue
    if {[dict exists $eco_unlocked $name]} continue
    if {[dict get $masters_before $name] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {[check_placement -verbose] > 0} {
    error "eco: placement after the ECO is not legal"
  }

  # Nets whose pins changed or moved lose their wires
  set connections_after [net_connections]
  set touched {}
  dict for {name pins} $connections_after {
    if {[dict exists $connections_before $name] && [dict get $connections_before $name] eq $pins} continue
    lappend touched $name
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [llength $touched] nets to route again"

  # Global route
  # global_route -start_incremental stops on this database with GRT-0703,
  # because the guides that it holds predate the antenna diodes of the route
  # stage. A whole global route with the level's own settings, Metal5 bands over
  # the macros included, gives every net a guide again, and the detailed router
  # keeps the wires of the nets that the ECO left alone.
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set grt_extra_args {}
  if {[file exists $level_dir/grt_settings.tcl]} {
    source $level_dir/grt_settings.tcl
  }
  global_route_over_blocks -congestion_report_file $out_dir/reports/eco_congestion.rpt {*}$grt_extra_args

  # Detailed routing
  if {[file exists $level_dir/route_settings.tcl]} {
    source $level_dir/route_settings.tcl
  }
  set route_args [list -output_drc $out_dir/reports/eco_drc.rpt -droute_end_iter $eco_droute_end_iter -verbose 1]
  detailed_route {*}$route_args

  set round 0
  while {[check_antennas] > 0 && $round < $eco_antenna_rounds} {
    repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
    detailed_route {*}$route_args
    incr round
  }
  set all_touched [lsort -unique [concat $all_touched $touched]]
}

set antennas [check_antennas -report_file $out_dir/reports/eco_antennas.rpt]
set markers_after [drt::detailed_route_num_drvs]

filler_placement $fill_cells
if {[check_placement -verbose] > 0} {
  error "eco: placement after fill is not legal"
}
global_connect

# Changes and slack after
estimate_parasitics -placement
read_extracted_parasitics after
report_eco_timing after

set masters_after [instance_masters]
set masters_before $masters_start
set touched $all_touched
set channel [open $out_dir/reports/eco.rpt w]
set counts [dict create removed 0 added 0 resized 0]
dict for {name master} $masters_before {
  if {![dict exists $masters_after $name]} {
    puts $channel "removed $name $master"
    dict incr counts removed
  } elseif {[dict get $masters_after $name] ne $master} {
    puts $channel "resized $name $master [dict get $masters_after $name]"
    dict incr counts resized
  }
}
dict for {name master} $masters_after {
  if {![dict exists $masters_before $name] && $master ni $fill_cells} {
    puts $channel "added $name $master"
    dict incr counts added
  }
}
foreach name $touched {
  puts $channel "rerouted $name"
}
close $channel
puts [format "eco: %d cells removed, %d added, %d resized, %d nets routed again" \
  [dict get $counts removed] [dict get $counts added] [dict get $counts resized] [llength $touched]]
puts "eco: router markers $markers_before before, $markers_after after; $antennas nets over the antenna rules"
puts [format "eco: %.0f minutes" [expr {([clock seconds] - $start) / 60.0}]]

if {$markers_after > $markers_before || ![design_is_routed -verbose]} {
  write_db $out_dir/eco_failed.odb
  error "eco: the route is worse than before the ECO; its database is eco_failed.odb"
}
write_db $out_dir/eco.odb
