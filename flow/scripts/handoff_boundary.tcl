# Slack at every tile pin of swm_top, one mode at one corner, with the tiles
# either linked flat (VIEW = flat) or read as their Liberty models (VIEW = model)
set view $::env(VIEW)
set out_file $::env(OUT_FILE)

proc ns {seconds} {
  return [format %.4f [expr {$seconds * 1e9}]]
}

if {$view eq "flat"} {
  source tests/flat/flat_session.tcl
} elseif {$view eq "model"} {
  set corner $::env(CORNER)
  set mode $::env(MODE)
  set platform_dir $::env(PLATFORM_DIR)
  set tile_lib $::env(TILE_LIB)
  set sdc_file $::env(SDC_FILE)
  foreach input [list $::env(TOP_NETLIST) $::env(TOP_SPEF) $tile_lib $sdc_file] {
    if {![file readable $input]} {
      error "missing input $input"
    }
  }

  # Libraries of the one corner, with the tile's model
  set libraries [dict get {
    slow {sg13g2_stdcell_slow_1p08V_125C.lib RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib}
    fast {sg13g2_stdcell_fast_1p32V_m40C.lib RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib}
  } $corner]
  read_liberty $platform_dir/lib/[lindex $libraries 0]
  read_liberty $::env(SRAM_LIB_DIR)/[lindex $libraries 1]
  read_liberty $tile_lib
  read_verilog $::env(TOP_NETLIST)
  link_design swm_top
  read_spef $::env(TOP_SPEF)

  # Stand-alone constraints, as chip integration reads them
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc_file} result]
  set messages [sta::redirect_string_end]
  puts $messages
  if {$failed || [regexp {Warning|Error} $messages]} {
    error "$sdc_file does not read cleanly: $result"
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  suppress_msg 1010
} else {
  error "VIEW is $view, not flat or model"
}

# Tile pins
# Pin slack is in ns, path slack in seconds. An input's slack is that of the worst path into the tile through it, and an
# output's that of the worst path out of the tile through it. Flat, these are
# the loads inside the tile and outside it.
set tiles [lsort [lmap inst [get_cells u_tile*] { get_full_name $inst }]]
if {$tiles ne {u_tile0 u_tile1 u_tile2 u_tile3}} {
  error "the top holds tiles '$tiles', not u_tile0 to u_tile3"
}

proc worst {pins side} {
  set result ""
  foreach pin $pins {
    set slack [get_property $pin slack_$side]
    if {[string is double -strict $slack] && abs($slack) < 1e6 && ($result eq "" || $slack < $result)} {
      set result $slack
    }
  }
  return $result
}

set rows {}
foreach tile $tiles {
  foreach boundary [get_pins $tile/*] {
    set name [get_full_name $boundary]
    if {$name eq "$tile/clk"} {
      continue
    }
    set net [$boundary net]
    if {$net eq "NULL"} {
      continue
    }
    set input [expr {[get_property $boundary direction] eq "input"}]
    if {$view eq "model" && $input} {
      set points [list $boundary]
    } else {
      set points {}
      foreach load [sta::net_load_pins $net] {
        if {[string match $tile/* [get_full_name $load]] == $input} {
          lappend points $load
        }
      }
    }
    set slacks [lmap side {max min} {
      set slack [worst $points $side]
      expr {$slack eq "" ? "none" : [format %.4f $slack]}
    }]
    lappend rows [join [list $name [expr {$input ? "in" : "out"}] {*}$slacks] "\t"]
  }
}

# Worst endpoint of the top's own paths
foreach {check side} {setup max hold min} {
  set top_worst "none"
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 400 -endpoint_path_count 1 -sort_by_slack] {
    set end [get_full_name [get_property $path_end endpoint]]
    if {![string match u_tile?/* $end] && ![string match u_tile?/* [get_full_name [get_property $path_end startpoint]]]} {
      set top_worst [ns [$path_end slack]]
      break
    }
  }
  lappend rows [join [list "top $check" $top_worst] "\t"]
}

set channel [open $out_file w]
puts $channel "# Slack in ns at the tile pins, $view, $::env(MODE) mode, $::env(CORNER) corner"
puts $channel [join $rows "\n"]
close $channel
puts "INFO [llength $rows] rows written to $out_file"
