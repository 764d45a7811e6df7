# Clock tree stage: tree, constraints on the built tree, repair at both corners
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

open_stage $out_dir/detail_place.odb
estimate_parasitics -placement

# Tree
# The kit's fanout limit of 8 holds on clock nets too, so a leaf buffer
# drives at most 8 sinks. Without a buffer distance the root's wires to the
# clusters are left unbuffered.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -buf_list $cts_buffers -tree_buf $cts_tree_buffer -root_buf $cts_root_buffer -repair_clock_nets \
  {*}[expr {[info exists cts_macro_args] ? $cts_macro_args : {}}]
report_cts

detailed_placement
estimate_parasitics -placement

# The level's own changes to the built tree
if {[file exists $level_dir/cts_post.tcl]} {
  source $level_dir/cts_post.tcl
}

# Port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup
stage_summary "tree"

# Setup and hold at both corners
hold_scan_enable
repair_timing -setup -setup_margin $setup_margin -verbose
free_scan_enable
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -verbose

detailed_placement
if {[check_placement -verbose] > 0} {
  error "placement after the tree is not legal"
}
global_connect
estimate_parasitics -placement
stage_summary "cts"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -scenes slow -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 3
report_checks -scenes fast -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3

write_db $out_dir/cts.odb
