name,figure,value
wpq_channel,bench_drain_cycles_per_line,4
wpq_channel,bench_hit_latency_cycles,10
wpq_channel,bench_write_cycles_per_line,3
wpq_channel,cell_area_um2,9508.94
wpq_channel,core_area_um2,16039.6
wpq_channel,die_area_um2,16593.9
wpq_channel,excepted_endpoints,466
wpq_channel,exceptions,21
wpq_channel,hold_slack_ns,0.010241
wpq_channel,max_delays_ns,4.702
wpq_channel,period_ns,0.952
wpq_channel,power_mw,18.957
wpq_channel,setup_slack_ns,0.042803
wpq_channel,synth_cells,52582
wpq_channel,timed_endpoints,50924
wpq_channel,wire_length_um,432980
wpq_top,bench_drain_cycles_per_line,4
wpq_top,bench_hit_latency_cycles,10
wpq_top,bench_write_cycles_per_line,3
wpq_top,cell_area_um2,8809.88
wpq_top,core_area_um2,138886
wpq_top,die_area_um2,143477
wpq_top,excepted_endpoints,764
wpq_top,exceptions,16
wpq_top,hold_slack_ns,0.008049
wpq_top,max_delays_ns,12.202
wpq_top,period_ns,0.952
wpq_top,power_mw,114.064
wpq_top,setup_slack_ns,0.047367
wpq_top,synth_cells,34020
wpq_top,timed_endpoints,61788
wpq_top,wire_length_um,1.09905e+06
