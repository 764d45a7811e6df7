# swm_tile, scan shift mode

# Shift clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test straps
# Shift holds both straps high: every flip-flop takes its scan input, every
# clock gate is open, and the reset synchronizer passes the raw port, which
# scan_en holds inactive.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets
# The top gives every port 25% of the shift period, and wire and skew add
# 1.7 ns on the way to the tile, so the tile takes half the period.
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set budget 20.0

# Data ports
set data_inputs [get_ports {in_data* in_valid byp_in_* down_lane* frame_slot* frame_sync frame_swap cfg_valid cfg_write cfg_addr* cfg_wdata* rst_n}]
set_input_delay {*}$clk_edge -max $budget $data_inputs
set_input_delay {*}$clk_edge -min 0.0 $data_inputs
set data_outputs [get_ports {out_data* out_valid* out_fstart byp_out_* up_lane* cfg_rdata*}]
set_output_delay {*}$clk_edge -max $budget $data_outputs
set_output_delay {*}$clk_edge -min 0.0 $data_outputs

# Scan chains
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$clk_edge -max $budget $test_inputs
set_input_delay {*}$clk_edge -min 0.0 $test_inputs
set_output_delay {*}$clk_edge -max $budget [get_ports scan_out*]
set_output_delay {*}$clk_edge -min 0.0 [get_ports scan_out*]
