name,figure,value
wpq_channel,bench_drain_cycles_per_line,4
wpq_channel,bench_hit_latency_cycles,10
wpq_channel,bench_write_cycles_per_line,3
wpq_channel,cell_area_um2,10062.3
wpq_channel,core_area_um2,17190.7
wpq_channel,die_area_um2,17762.8
wpq_channel,excepted_endpoints,466
wpq_channel,exceptions,21
wpq_channel,hold_slack_ns,0.009337
wpq_channel,max_delays_ns,4.702
wpq_channel,period_ns,0.952
wpq_channel,power_mw,38.4048
wpq_channel,setup_slack_ns,0.031386
wpq_channel,synth_cells,60605
wpq_channel,timed_endpoints,50376
wpq_channel,wire_length_um,474669
wpq_top,bench_drain_cycles_per_line,4
wpq_top,bench_hit_latency_cycles,10
wpq_top,bench_write_cycles_per_line,3
wpq_top,cell_area_um2,8721.42
wpq_top,core_area_um2,145800
wpq_top,die_area_um2,150503
wpq_top,excepted_endpoints,764
wpq_top,exceptions,16
wpq_top,hold_slack_ns,0.016103
wpq_top,max_delays_ns,12.202
wpq_top,period_ns,0.952
wpq_top,power_mw,211.388
wpq_top,setup_slack_ns,0.058206
wpq_top,synth_cells,34446
wpq_top,timed_endpoints,61788
wpq_top,wire_length_um,1.08354e+06
