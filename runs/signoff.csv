name,figure,value
fmon_slice,bench_latency_cycles,10
fmon_slice,bench_throughput_gbps,230.42
fmon_slice,cell_area_um2,3845.77
fmon_slice,core_area_um2,11569.9
fmon_slice,die_area_um2,12400.2
fmon_slice,excepted_endpoints,0
fmon_slice,exceptions,1
fmon_slice,hold_slack_ns,0.006356
fmon_slice,period_ns,1.111
fmon_slice,power_mw,79.9518
fmon_slice,setup_slack_ns,0.146154
fmon_slice,synth_cells,18490
fmon_slice,timed_endpoints,26315
fmon_slice,wire_length_um,217554
