name,figure,value
rbt,bench_cycles,5015
rbt,bench_lookups_per_kcycle,1000
rbt,bench_notifications_per_kcycle,1000
rbt,bench_virus_end_ns,4908
rbt,bench_virus_start_ns,1380
rbt,bench_window_end_ns,13920
rbt,bench_window_start_ns,2160
rbt,cell_area_um2,8574.03
rbt,core_area_um2,24021.1
rbt,die_area_um2,24705.1
rbt,excepted_endpoints,276
rbt,exceptions,8
rbt,hold_slack_ns,0.010235
rbt,max_delays_ns,1.176
rbt,period_ns,1.176
rbt,power_mw,78.0624
rbt,setup_slack_ns,0.015285
rbt,synth_cells,47619
rbt,timed_endpoints,42052
rbt,wire_length_um,708822
