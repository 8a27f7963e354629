name,figure,value
taveta_irc,bench_data_end_ns,26236
taveta_irc,bench_data_start_ns,15302
taveta_irc,bench_groupchange_cycles,2304
taveta_irc,bench_latency_cycles,22
taveta_irc,bench_re_per_us,50
taveta_irc,bench_refresh_cycles,70
taveta_irc,bench_residual_cycles,15277
taveta_irc,bench_stretch_excess_cycles,0
taveta_irc,bench_unloaded_latency_cycles,18
taveta_irc,cell_area_um2,7247.38
taveta_irc,core_area_um2,25272.4
taveta_irc,die_area_um2,26873.9
taveta_irc,excepted_endpoints,8
taveta_irc,exceptions,5
taveta_irc,hold_slack_ns,0.005746
taveta_irc,max_delays_ns,0.5
taveta_irc,period_ns,1
taveta_irc,power_mw,28.2691
taveta_irc,setup_slack_ns,0.022065
taveta_irc,synth_cells,42754
taveta_irc,timed_endpoints,40521
taveta_irc,wire_length_um,373423
taveta_irc_2l,bench_data_end_ns,20774
taveta_irc_2l,bench_data_start_ns,15298
taveta_irc_2l,bench_groupchange_cycles,1152
taveta_irc_2l,bench_latency_cycles,20
taveta_irc_2l,bench_re_per_us,100
taveta_irc_2l,bench_refresh_cycles,74
taveta_irc_2l,bench_residual_cycles,15273
taveta_irc_2l,bench_stretch_excess_cycles,1
taveta_irc_2l,bench_unloaded_latency_cycles,18
taveta_irc_2l,cell_area_um2,10672.8
taveta_irc_2l,core_area_um2,31473.9
taveta_irc_2l,die_area_um2,33510.2
taveta_irc_2l,excepted_endpoints,8
taveta_irc_2l,exceptions,5
taveta_irc_2l,hold_slack_ns,0.005563
taveta_irc_2l,max_delays_ns,0.5
taveta_irc_2l,period_ns,1
taveta_irc_2l,power_mw,42.7724
taveta_irc_2l,setup_slack_ns,0.022944
taveta_irc_2l,synth_cells,61856
taveta_irc_2l,timed_endpoints,60208
taveta_irc_2l,wire_length_um,588393
