name,figure,value
msch,bench_read_hit_latency_cycles,7.5
msch,bench_throughput_pct,81.2
msch,bench_workload_end_ns,37023
msch,bench_workload_start_ns,13023
msch,cell_area_um2,1.28644e+06
msch,core_area_um2,7.32505e+06
msch,die_area_um2,7.44033e+06
msch,excepted_endpoints,6708
msch,exceptions,12
msch,hold_slack_ns,-0.044741
msch,max_delays_ns,12
msch,multicycles,3
msch,period_ns,6
msch,power_mw,278.177
msch,setup_slack_ns,-1.56571
msch,synth_cells,72937
msch,timed_endpoints,72797
msch,wire_length_um,8.20833e+06
