name,figure,value
swm_tile,bench_cycles,6448
swm_tile,bench_latency_cycles,20
swm_tile,bench_samples_per_cycle,32
swm_tile,bench_workload_end_ns,44861
swm_tile,bench_workload_start_ns,15773
swm_tile,cell_area_um2,396648
swm_tile,core_area_um2,633634
swm_tile,die_area_um2,666705
swm_tile,excepted_endpoints,0
swm_tile,exceptions,4
swm_tile,hold_slack_ns,0.09105
swm_tile,period_ns,7.272
swm_tile,power_mw,35.5923
swm_tile,setup_slack_ns,0.393397
swm_tile,synth_cells,17924
swm_tile,timed_endpoints,17672
swm_tile,wire_length_um,1.05887e+06
swm_tile-eco,bench_cycles,6448
swm_tile-eco,bench_latency_cycles,20
swm_tile-eco,bench_samples_per_cycle,32
swm_tile-eco,bench_workload_end_ns,44861
swm_tile-eco,bench_workload_start_ns,15773
swm_tile-eco,cell_area_um2,393514
swm_tile-eco,core_area_um2,632803
swm_tile-eco,die_area_um2,665849
swm_tile-eco,excepted_endpoints,0
swm_tile-eco,exceptions,4
swm_tile-eco,hold_slack_ns,0.078146
swm_tile-eco,period_ns,7.272
swm_tile-eco,power_mw,36.0413
swm_tile-eco,setup_slack_ns,0.361058
swm_tile-eco,synth_cells,18154
swm_tile-eco,timed_endpoints,17642
swm_tile-eco,wire_length_um,1.10242e+06
swm_top,bench_cycles,6448
swm_top,bench_latency_cycles,20
swm_top,bench_samples_per_cycle,32
swm_top,bench_workload_end_ns,44861
swm_top,bench_workload_start_ns,15773
swm_top,cell_area_um2,756307
swm_top,core_area_um2,6.72073e+06
swm_top,die_area_um2,6.80057e+06
swm_top,excepted_endpoints,324
swm_top,exceptions,12
swm_top,hold_slack_ns,0.0283
swm_top,max_delays_ns,47.272
swm_top,period_ns,7.272
swm_top,power_mw,341.218
swm_top,setup_slack_ns,0.127295
swm_top,synth_cells,23705
swm_top,timed_endpoints,39665
swm_top,wire_length_um,5.04918e+06
swm_top-eco,bench_cycles,6448
swm_top-eco,bench_latency_cycles,20
swm_top-eco,bench_samples_per_cycle,32
swm_top-eco,bench_workload_end_ns,44861
swm_top-eco,bench_workload_start_ns,15773
swm_top-eco,cell_area_um2,770772
swm_top-eco,core_area_um2,6.72073e+06
swm_top-eco,die_area_um2,6.80057e+06
swm_top-eco,excepted_endpoints,324
swm_top-eco,exceptions,12
swm_top-eco,hold_slack_ns,0.004759
swm_top-eco,max_delays_ns,47.272
swm_top-eco,period_ns,7.272
swm_top-eco,power_mw,346.351
swm_top-eco,setup_slack_ns,0.26512
swm_top-eco,synth_cells,24246
swm_top-eco,timed_endpoints,39814
swm_top-eco,wire_length_um,5.11553e+06
