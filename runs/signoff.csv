name,figure,value
taveta_irc,bench_data_end_ns,20775
taveta_irc,bench_data_start_ns,15290
taveta_irc,bench_groupchange_cycles,1152
taveta_irc,bench_latency_cycles,22
taveta_irc,bench_re_per_us,100.018
taveta_irc,bench_refresh_cycles,82
taveta_irc,bench_residual_cycles,15265
taveta_irc,bench_unloaded_latency_cycles,18
taveta_irc,cell_area_um2,10594
taveta_irc,core_area_um2,30934.8
taveta_irc,die_area_um2,32517.4
taveta_irc,excepted_endpoints,8
taveta_irc,exceptions,6
taveta_irc,hold_slack_ns,0.003035
taveta_irc,max_delays_ns,0.5
taveta_irc,period_ns,1
taveta_irc,power_mw,47.3971
taveta_irc,setup_slack_ns,0.042816
taveta_irc,synth_cells,62125
taveta_irc,timed_endpoints,46018
taveta_irc,wire_length_um,563767
