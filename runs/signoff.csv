name,figure,value
wpq_channel,bench_drain_cycles_per_line,4
wpq_channel,bench_hit_latency_cycles,10
wpq_channel,bench_write_cycles_per_line,3
wpq_channel,cell_area_um2,9507.43
wpq_channel,core_area_um2,16039.6
wpq_channel,die_area_um2,16593.9
wpq_channel,excepted_endpoints,466
wpq_channel,exceptions,21
wpq_channel,hold_slack_ns,0.009803
wpq_channel,max_delays_ns,4.702
wpq_channel,period_ns,0.952
wpq_channel,power_mw,17.9002
wpq_channel,setup_slack_ns,0.032535
wpq_channel,synth_cells,52582
wpq_channel,timed_endpoints,50924
wpq_channel,wire_length_um,431946
wpq_top,bench_drain_cycles_per_line,4
wpq_top,bench_hit_latency_cycles,10
wpq_top,bench_write_cycles_per_line,3
wpq_top,cell_area_um2,8783.97
wpq_top,core_area_um2,145800
wpq_top,die_area_um2,150503
wpq_top,excepted_endpoints,764
wpq_top,exceptions,16
wpq_top,hold_slack_ns,0.019302
wpq_top,max_delays_ns,12.202
wpq_top,period_ns,0.952
wpq_top,power_mw,109.633
wpq_top,setup_slack_ns,0.034384
wpq_top,synth_cells,34060
wpq_top,timed_endpoints,61788
wpq_top,wire_length_um,1.04957e+06
