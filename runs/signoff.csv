name,figure,value
trac,bench_cycles,75050
trac,bench_idle_end_ns,341029
trac,bench_idle_start_ns,295909
trac,bench_lane_interval_cycles,22
trac,bench_load_end_ns,561617
trac,bench_load_start_ns,7182
trac,bench_window_latency_cycles,36
trac,cell_area_um2,1.33015e+06
trac,core_area_um2,3.19374e+06
trac,die_area_um2,3.27282e+06
trac,excepted_endpoints,316
trac,exceptions,10
trac,hold_slack_ns,0.052439
trac,max_delays_ns,7.52
trac,period_ns,7.52
trac,power_mw,5.23179
trac,setup_slack_ns,0.062222
trac,synth_cells,74304
trac,timed_endpoints,41718
trac,wire_length_um,4.86979e+06
