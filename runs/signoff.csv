name,figure,value
wpq_channel,bench_drain_cycles_per_line,4
wpq_channel,bench_hit_latency_cycles,10
wpq_channel,bench_write_cycles_per_line,3
wpq_channel,cell_area_um2,9601.45
wpq_channel,core_area_um2,16054.7
wpq_channel,die_area_um2,16609.2
wpq_channel,excepted_endpoints,466
wpq_channel,exceptions,21
wpq_channel,hold_slack_ns,0.010249
wpq_channel,max_delays_ns,4.702
wpq_channel,period_ns,0.952
wpq_channel,power_mw,18.9471
wpq_channel,setup_slack_ns,0.050822
wpq_channel,synth_cells,52756
wpq_channel,timed_endpoints,50924
wpq_channel,wire_length_um,443429
wpq_top,bench_drain_cycles_per_line,4
wpq_top,bench_hit_latency_cycles,10
wpq_top,bench_write_cycles_per_line,3
wpq_top,cell_area_um2,9116.8
wpq_top,core_area_um2,138886
wpq_top,die_area_um2,143477
wpq_top,excepted_endpoints,776
wpq_top,exceptions,16
wpq_top,hold_slack_ns,0.019469
wpq_top,max_delays_ns,12.202
wpq_top,period_ns,0.952
wpq_top,power_mw,114.736
wpq_top,setup_slack_ns,0.036404
wpq_top,synth_cells,35437
wpq_top,timed_endpoints,62196
wpq_top,wire_length_um,1.1234e+06
