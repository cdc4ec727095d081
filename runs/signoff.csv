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
fre,timed_endpoints,56589
fre,wire_length_um,539030
fre_a1,bench_cycles,25103
fre_a1,bench_descriptors_per_cycle,1
fre_a1,bench_idle_end_ns,22297.9
fre_a1,bench_idle_start_ns,20519.9
fre_a1,bench_load_end_ns,18337
fre_a1,bench_load_start_ns,7669.85
fre_a1,bench_workload_epochs,4
fre_a1,cell_area_um2,11033.2
fre_a1,core_area_um2,30300.3
fre_a1,die_area_um2,31853
fre_a1,excepted_endpoints,552
fre_a1,exceptions,18
fre_a1,hold_slack_ns,0.008328
fre_a1,max_delays_ns,0.8889
fre_a1,period_ns,0.8889
fre_a1,power_mw,211.008
fre_a1,setup_slack_ns,0.007069
fre_a1,synth_cells,57961
fre_a1,timed_endpoints,56591
fre_a1,wire_length_um,539460
fre_b0,bench_cycles,25070
fre_b0,bench_descriptors_per_cycle,1
fre_b0,bench_idle_end_ns,22268.6
fre_b0,bench_idle_start_ns,20490.6
fre_b0,bench_load_end_ns,18337
fre_b0,bench_load_start_ns,7669.85
fre_b0,bench_workload_epochs,4
fre_b0,cell_area_um2,11040.4
fre_b0,core_area_um2,30300.3
fre_b0,die_area_um2,31853
fre_b0,excepted_endpoints,552
fre_b0,exceptions,18
fre_b0,hold_slack_ns,0.005159
fre_b0,max_delays_ns,0.8889
fre_b0,period_ns,0.8889
fre_b0,power_mw,161.299
fre_b0,setup_slack_ns,0.008291
fre_b0,synth_cells,57916
fre_b0,timed_endpoints,56641
fre_b0,wire_length_um,542699
fre_c0,bench_cycles,25070
fre_c0,bench_descriptors_per_cycle,1
fre_c0,bench_idle_end_ns,22268.6
fre_c0,bench_idle_start_ns,20490.6
fre_c0,bench_load_end_ns,18337
fre_c0,bench_load_start_ns,7669.85
fre_c0,bench_workload_epochs,4
fre_c0,cell_area_um2,11027
fre_c0,core_area_um2,25194.2
fre_c0,die_area_um2,26612.6
fre_c0,excepted_endpoints,552
fre_c0,exceptions,18
fre_c0,hold_slack_ns,0.000291
fre_c0,max_delays_ns,0.8889
fre_c0,period_ns,0.8889
fre_c0,power_mw,161.137
fre_c0,setup_slack_ns,0.006717
fre_c0,synth_cells,57916
fre_c0,timed_endpoints,56563
fre_c0,wire_length_um,555682
