name,figure,value
rajah_fha,bench_cycles_per_prb,4
rajah_fha,bench_window_end_ns,37920.2
rajah_fha,bench_window_start_ns,27253.5
rajah_fha,cell_area_um2,23511.3
rajah_fha,core_area_um2,51639.1
rajah_fha,die_area_um2,53649
rajah_fha,excepted_endpoints,3340
rajah_fha,exceptions,14
rajah_fha,hold_slack_ns,0.004874
rajah_fha,max_delays_ns,0.8138
rajah_fha,period_ns,0.8138
rajah_fha,power_mw,96.0418
rajah_fha,setup_slack_ns,0.007568
rajah_fha,synth_cells,137383
rajah_fha,timed_endpoints,116670
rajah_fha,wire_length_um,925849
