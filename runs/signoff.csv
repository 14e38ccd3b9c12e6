name,figure,value
rbt,bench_cycles,5015
rbt,bench_lookups_per_kcycle,1000
rbt,bench_notifications_per_kcycle,1000
rbt,bench_virus_end_ns,4908
rbt,bench_virus_start_ns,1380
rbt,bench_window_end_ns,13920
rbt,bench_window_start_ns,2160
rbt,cell_area_um2,8712.6
rbt,core_area_um2,24219.5
rbt,die_area_um2,24906.3
rbt,excepted_endpoints,272
rbt,exceptions,8
rbt,hold_slack_ns,0.007034
rbt,max_delays_ns,1.176
rbt,period_ns,1.176
rbt,power_mw,78.2168
rbt,setup_slack_ns,0.010486
rbt,synth_cells,48406
rbt,timed_endpoints,41916
rbt,wire_length_um,738524
