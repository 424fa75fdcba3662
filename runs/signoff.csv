name,figure,value
wpq_channel,bench_drain_cycles_per_line,4
wpq_channel,bench_hit_latency_cycles,10
wpq_channel,bench_write_cycles_per_line,3
wpq_channel,cell_area_um2,10024.9
wpq_channel,core_area_um2,17980.8
wpq_channel,die_area_um2,18567.1
wpq_channel,excepted_endpoints,466
wpq_channel,exceptions,21
wpq_channel,hold_slack_ns,0.008965
wpq_channel,max_delays_ns,4.702
wpq_channel,period_ns,0.952
wpq_channel,power_mw,38.4029
wpq_channel,setup_slack_ns,0.060241
wpq_channel,synth_cells,60605
wpq_channel,timed_endpoints,50376
wpq_channel,wire_length_um,479790
