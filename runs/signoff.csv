name,figure,value
bev_compositor,bench_burst_end_ns,362511
bev_compositor,bench_burst_start_ns,257503
bev_compositor,bench_cycles,28689
bev_compositor,bench_unit_cycles_per_pixel,2
bev_compositor,cell_area_um2,1.13084e+06
bev_compositor,core_area_um2,8.8964e+06
bev_compositor,die_area_um2,9.025e+06
bev_compositor,excepted_endpoints,12202
bev_compositor,exceptions,23
bev_compositor,hold_slack_ns,0.10359
bev_compositor,max_delays_ns,42.82
bev_compositor,period_ns,12.82
bev_compositor,power_mw,133.14
bev_compositor,setup_slack_ns,0.189848
bev_compositor,synth_cells,85588
bev_compositor,timed_endpoints,69660
bev_compositor,wire_length_um,5.89074e+06
