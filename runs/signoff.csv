name,figure,value
fmon_slice,bench_latency_cycles,10
fmon_slice,bench_throughput_gbps,230.42
fmon_slice,cell_area_um2,3729.35
fmon_slice,core_area_um2,11615.2
fmon_slice,die_area_um2,12448
fmon_slice,excepted_endpoints,0
fmon_slice,exceptions,0
fmon_slice,hold_slack_ns,0.006185
fmon_slice,period_ns,1.111
fmon_slice,power_mw,79.4775
fmon_slice,setup_slack_ns,0.140214
fmon_slice,synth_cells,18709
fmon_slice,timed_endpoints,31084
fmon_slice,wire_length_um,204162
fmon_slice_eco,bench_latency_cycles,10
fmon_slice_eco,bench_throughput_gbps,230.42
fmon_slice_eco,cell_area_um2,3729.27
fmon_slice_eco,core_area_um2,11615.2
fmon_slice_eco,die_area_um2,12448
fmon_slice_eco,eco_cells_added_or_moved,4
fmon_slice_eco,eco_cells_resized,0
fmon_slice_eco,eco_nets_rerouted,122
fmon_slice_eco,excepted_endpoints,0
fmon_slice_eco,exceptions,0
fmon_slice_eco,hold_slack_ns,0.005646
fmon_slice_eco,period_ns,1.111
fmon_slice_eco,power_mw,79.4777
fmon_slice_eco,setup_slack_ns,0.13915
fmon_slice_eco,synth_cells,18377
fmon_slice_eco,timed_endpoints,31084
fmon_slice_eco,wire_length_um,204203
fmon_top,bench_latency_cycles,10
fmon_top,bench_throughput_gbps,230.42
fmon_top,cell_area_um2,4697.37
fmon_top,core_area_um2,125629
fmon_top,die_area_um2,125814
fmon_top,excepted_endpoints,970
fmon_top,exceptions,17
fmon_top,hold_slack_ns,0.009107
fmon_top,max_delays_ns,13.611
fmon_top,period_ns,1.111
fmon_top,power_mw,651.858
fmon_top,setup_slack_ns,0.127567
fmon_top,synth_cells,21508
fmon_top,timed_endpoints,44785
fmon_top,wire_length_um,299721
fmon_top_eco,bench_latency_cycles,10
fmon_top_eco,bench_throughput_gbps,230.42
fmon_top_eco,cell_area_um2,4697.37
fmon_top_eco,core_area_um2,125629
fmon_top_eco,die_area_um2,125814
fmon_top_eco,eco_top_changes,0
fmon_top_eco,excepted_endpoints,970
fmon_top_eco,exceptions,17
fmon_top_eco,hold_slack_ns,0.009105
fmon_top_eco,max_delays_ns,13.611
fmon_top_eco,period_ns,1.111
fmon_top_eco,power_mw,651.86
fmon_top_eco,setup_slack_ns,0.127567
fmon_top_eco,synth_cells,21508
fmon_top_eco,timed_endpoints,44785
fmon_top_eco,wire_length_um,299721
