name,figure,value
rajah_fha,bench_cycles_per_prb,4
rajah_fha,bench_window_end_ns,37919.4
rajah_fha,bench_window_start_ns,27252.7
rajah_fha,cell_area_um2,24790.8
rajah_fha,core_area_um2,51653.6
rajah_fha,die_area_um2,53663.8
rajah_fha,excepted_endpoints,3340
rajah_fha,exceptions,14
rajah_fha,hold_slack_ns,-0.003833
rajah_fha,max_delays_ns,0.8138
rajah_fha,period_ns,0.8138
rajah_fha,power_mw,94.6482
rajah_fha,setup_slack_ns,0.006495
rajah_fha,synth_cells,147986
rajah_fha,timed_endpoints,110778
rajah_fha,wire_length_um,1.10534e+06
