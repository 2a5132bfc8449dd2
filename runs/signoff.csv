name,figure,value
geometry_decoder,bench_bins_per_point,16.623
geometry_decoder,bench_cycles_per_point,4.371
geometry_decoder,bench_workload_end_ns,41938.5
geometry_decoder,bench_workload_start_ns,14980.2
geometry_decoder,cell_area_um2,8925.39
geometry_decoder,core_area_um2,33807.8
geometry_decoder,die_area_um2,35459.4
geometry_decoder,excepted_endpoints,764
geometry_decoder,exceptions,8
geometry_decoder,hold_slack_ns,0.010415
geometry_decoder,max_delays_ns,2.777
geometry_decoder,period_ns,1.111
geometry_decoder,power_mw,82.5487
geometry_decoder,setup_slack_ns,0.033367
geometry_decoder,synth_cells,53641
geometry_decoder,timed_endpoints,33825
geometry_decoder,wire_length_um,540294
