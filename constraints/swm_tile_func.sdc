# swm_tile, functional mode

# Compute clock
create_clock -name clk -period 7.272 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test straps
# Both straps are low in functional mode, so the reset synchronizer drives the
# internal reset and the clock gates follow their enables. The flow may set
# ::test_straps_free to leave them open, so that repair also sees the hold of
# the shift paths, which this mode would hide.
if {![info exists ::test_straps_free] || !$::test_straps_free} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets
# Tile pins face top registers and ports up to 2 mm away, and we allow 0.5 ns a
# millimetre of buffered Metal5 at the slow corner and 0.7 ns of skew between
# the levels. The worst input is the bypass half of a west tile, 3.3 ns late at
# its port and 1.2 mm away (4.6 ns), and the worst output is out_data of a west
# tile, which crosses the east tile to the 3.6 ns egress budget (4.8 ns). Every
# pin has a boundary register, so the tile keeps over 2 ns for its own side.
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set input_budget 4.6
set output_budget 4.8

# Ingress lanes and bypass half
set west_inputs [get_ports {in_data* in_valid byp_in_*}]
set_input_delay {*}$clk_edge -max $input_budget $west_inputs
set_input_delay {*}$clk_edge -min 0.0 $west_inputs

# Egress lanes and bypass half
set east_outputs [get_ports {out_data* out_valid* out_fstart byp_out_*}]
set_output_delay {*}$clk_edge -max $output_budget $east_outputs
set_output_delay {*}$clk_edge -min 0.0 $east_outputs

# Links to and from the middle stage
set_output_delay {*}$clk_edge -max $output_budget [get_ports up_lane*]
set_output_delay {*}$clk_edge -min 0.0 [get_ports up_lane*]
set_input_delay {*}$clk_edge -max $input_budget [get_ports down_lane*]
set_input_delay {*}$clk_edge -min 0.0 [get_ports down_lane*]

# Frame control, store bus and reset from the top
set control_inputs [get_ports {frame_slot* frame_sync frame_swap cfg_valid cfg_write cfg_addr* cfg_wdata* rst_n}]
set_input_delay {*}$clk_edge -max $input_budget $control_inputs
set_input_delay {*}$clk_edge -min 0.0 $control_inputs
set_output_delay {*}$clk_edge -max $output_budget [get_ports cfg_rdata*]
set_output_delay {*}$clk_edge -min 0.0 [get_ports cfg_rdata*]

# Test ports
# The top gives its test ports 25% of the period, and wire and skew add 1.7 ns
# on the way to the tile, so the tile takes half the period.
set test_budget [expr {0.5 * 7.272}]
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$clk_edge -max $test_budget $test_inputs
set_input_delay {*}$clk_edge -min 0.0 $test_inputs
set_output_delay {*}$clk_edge -max $test_budget [get_ports scan_out*]
set_output_delay {*}$clk_edge -min 0.0 [get_ports scan_out*]
