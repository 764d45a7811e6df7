# Global routing stage: routes, antenna diodes, repair on routed parasitics if needed
source [file dirname [info script]]/common.tcl

# The flow leaves scan_en free, so that hold repair sees the shift paths. A
# level may hold it low for setup repair, as func mode does, because the
# scan enable is not timed at the functional period in any mode.
proc hold_scan_enable {} {
  if {[info exists ::setup_scan_enable_held] && $::setup_scan_enable_held} {
    set_case_analysis 0 [get_ports scan_en]
  }
}

proc free_scan_enable {} {
  if {[info exists ::setup_scan_enable_held] && $::setup_scan_enable_held} {
    unset_case_analysis [get_ports scan_en]
  }
}

set ::clock_tree_built 1
open_stage $out_dir/cts.odb
set_propagated_clock [all_clocks]

# Routing resources
# Metal2 gives up most of its tracks to the cells' pins, so the detailed
# router has room for pin access there.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set grt_extra_args {}
set grt_repair_antennas 1
set grt_repair_timing 1
if {[file exists $level_dir/grt_settings.tcl]} {
  source $level_dir/grt_settings.tcl
}

file mkdir $out_dir/reports
global_route_over_blocks -congestion_report_file $out_dir/reports/congestion.rpt -verbose {*}$grt_extra_args
estimate_parasitics -global_routing
stage_summary "global route"

# Antennas
if {$grt_repair_antennas} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin $antenna_margin
  if {[check_placement -verbose] > 0} {
    error "placement after antenna repair is not legal"
  }
  check_antennas -report_file $out_dir/reports/grt_antennas.rpt
}

# Repair only where the routed parasitics break timing
if {$grt_repair_timing} {
  estimate_parasitics -global_routing
  hold_scan_enable
  set setup_slack [sta::worst_slack_cmd max]
  free_scan_enable
  if {$setup_slack < 0 || [sta::worst_slack_cmd min] < 0} {
    repair_design
    hold_scan_enable
    repair_timing -setup -setup_margin $setup_margin -verbose
    free_scan_enable
    repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -verbose
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $out_dir/reports/congestion_repair.rpt \
      {*}[expr {"-allow_congestion" in $grt_extra_args ? "-allow_congestion" : ""}]
    if {[check_placement -verbose] > 0} {
      error "placement after timing repair is not legal"
    }
    estimate_parasitics -global_routing
  }

}

global_connect
stage_summary "grt"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -scenes slow -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 3
report_checks -scenes fast -path_delay min -group_path_count 3 -digits 3

write_db $out_dir/grt.odb
