name,figure,value
taveta_irc,bench_data_end_ns,26234
taveta_irc,bench_data_start_ns,15290
taveta_irc,bench_groupchange_cycles,2304
taveta_irc,bench_latency_cycles,22
taveta_irc,bench_re_per_us,50
taveta_irc,bench_refresh_cycles,82
taveta_irc,bench_residual_cycles,15265
taveta_irc,bench_stretch_excess_cycles,0
taveta_irc,bench_unloaded_latency_cycles,18
taveta_irc,cell_area_um2,7254.47
taveta_irc,core_area_um2,25272.4
taveta_irc,die_area_um2,26873.9
taveta_irc,excepted_endpoints,8
taveta_irc,exceptions,5
taveta_irc,hold_slack_ns,0.005357
taveta_irc,max_delays_ns,0.5
taveta_irc,period_ns,1
taveta_irc,power_mw,28.1506
taveta_irc,setup_slack_ns,0.023353
taveta_irc,synth_cells,42654
taveta_irc,timed_endpoints,40330
taveta_irc,wire_length_um,379561
taveta_irc_2l,bench_data_end_ns,20775
taveta_irc_2l,bench_data_start_ns,15290
taveta_irc_2l,bench_groupchange_cycles,1152
taveta_irc_2l,bench_latency_cycles,21
taveta_irc_2l,bench_re_per_us,100.018
taveta_irc_2l,bench_refresh_cycles,82
taveta_irc_2l,bench_residual_cycles,15265
taveta_irc_2l,bench_stretch_excess_cycles,1
taveta_irc_2l,bench_unloaded_latency_cycles,18
taveta_irc_2l,cell_area_um2,10559.5
taveta_irc_2l,core_area_um2,31473.9
taveta_irc_2l,die_area_um2,33510.2
taveta_irc_2l,excepted_endpoints,8
taveta_irc_2l,exceptions,5
taveta_irc_2l,hold_slack_ns,0.005462
taveta_irc_2l,max_delays_ns,0.5
taveta_irc_2l,period_ns,1
taveta_irc_2l,power_mw,41.9293
taveta_irc_2l,setup_slack_ns,0.023347
taveta_irc_2l,synth_cells,61724
taveta_irc_2l,timed_endpoints,59368
taveta_irc_2l,wire_length_um,574205
