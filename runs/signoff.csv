name,figure,value
msch,bench_read_hit_latency_cycles,7.5
msch,bench_throughput_pct,80.8
msch,bench_workload_end_ns,37023
msch,bench_workload_start_ns,13023
msch,cell_area_um2,1.22598e+06
msch,core_area_um2,7.32505e+06
msch,die_area_um2,7.44033e+06
msch,excepted_endpoints,6640
msch,exceptions,12
msch,hold_slack_ns,-0.080137
msch,max_delays_ns,12
msch,multicycles,3
msch,period_ns,6
msch,power_mw,243.354
msch,setup_slack_ns,-1.42483
msch,synth_cells,66248
msch,timed_endpoints,68028
msch,wire_length_um,7.64799e+06
