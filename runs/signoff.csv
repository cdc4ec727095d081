name,figure,value
fre,bench_cycles,25103
fre,bench_descriptors_per_cycle,1
fre,bench_idle_end_ns,22297.9
fre,bench_idle_start_ns,20519.9
fre,bench_load_end_ns,18337
fre,bench_load_start_ns,7669.85
fre,bench_workload_epochs,4
fre,cell_area_um2,11033.2
fre,core_area_um2,30300.3
fre,die_area_um2,31853
fre,excepted_endpoints,548
fre,exceptions,18
fre,hold_slack_ns,0.008138
fre,max_delays_ns,0.8889
fre,period_ns,0.8889
fre,power_mw,211.077
fre,setup_slack_ns,0.007069
fre,synth_cells,57931
fre,timed_endpoints,56432
fre,wire_length_um,539030
