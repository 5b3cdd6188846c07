name,figure,value
ddc_channel,bench_cycles,36625
ddc_channel,bench_latency_cycles,3096
ddc_channel,bench_latency_spread_cycles,0
ddc_channel,bench_pairs_per_cycle,1
ddc_channel,cell_area_um2,839020
ddc_channel,core_area_um2,2.3507e+06
ddc_channel,die_area_um2,2.41965e+06
ddc_channel,excepted_endpoints,1230
ddc_channel,exceptions,16
ddc_channel,hold_slack_ns,0.022792
ddc_channel,max_delays_ns,8.333
ddc_channel,period_ns,8.333
ddc_channel,power_mw,54.2928
ddc_channel,setup_slack_ns,0.402687
ddc_channel,synth_cells,37062
ddc_channel,timed_endpoints,37763
ddc_channel,wire_length_um,2.78429e+06
ddc_channel_drop_clear,bench_cycles,36625
ddc_channel_drop_clear,bench_latency_cycles,3096
ddc_channel_drop_clear,bench_latency_spread_cycles,0
ddc_channel_drop_clear,bench_pairs_per_cycle,1
ddc_channel_drop_clear,cell_area_um2,842433
ddc_channel_drop_clear,core_area_um2,2.3507e+06
ddc_channel_drop_clear,die_area_um2,2.41965e+06
ddc_channel_drop_clear,excepted_endpoints,1226
ddc_channel_drop_clear,exceptions,16
ddc_channel_drop_clear,hold_slack_ns,0.043457
ddc_channel_drop_clear,max_delays_ns,8.333
ddc_channel_drop_clear,period_ns,8.333
ddc_channel_drop_clear,power_mw,54.2535
ddc_channel_drop_clear,setup_slack_ns,0.190076
ddc_channel_drop_clear,synth_cells,36733
ddc_channel_drop_clear,timed_endpoints,37879
ddc_channel_drop_clear,wire_length_um,2.93621e+06
ddc_channel_final,bench_cycles,36625
ddc_channel_final,bench_latency_cycles,3096
ddc_channel_final,bench_latency_spread_cycles,0
ddc_channel_final,bench_pairs_per_cycle,1
ddc_channel_final,cell_area_um2,906064
ddc_channel_final,core_area_um2,2.3507e+06
ddc_channel_final,die_area_um2,2.41965e+06
ddc_channel_final,excepted_endpoints,1226
ddc_channel_final,exceptions,16
ddc_channel_final,hold_slack_ns,0.024524
ddc_channel_final,max_delays_ns,8.333
ddc_channel_final,period_ns,8.333
ddc_channel_final,power_mw,59.9651
ddc_channel_final,setup_slack_ns,0.298738
ddc_channel_final,synth_cells,40689
ddc_channel_final,timed_endpoints,40297
ddc_channel_final,wire_length_um,3.02601e+06
ddc_channel_final_drop_clear,bench_cycles,36625
ddc_channel_final_drop_clear,bench_latency_cycles,3096
ddc_channel_final_drop_clear,bench_latency_spread_cycles,0
ddc_channel_final_drop_clear,bench_pairs_per_cycle,1
ddc_channel_final_drop_clear,cell_area_um2,903364
ddc_channel_final_drop_clear,core_area_um2,2.3507e+06
ddc_channel_final_drop_clear,die_area_um2,2.41965e+06
ddc_channel_final_drop_clear,excepted_endpoints,1226
ddc_channel_final_drop_clear,exceptions,16
ddc_channel_final_drop_clear,hold_slack_ns,0.053231
ddc_channel_final_drop_clear,max_delays_ns,8.333
ddc_channel_final_drop_clear,period_ns,8.333
ddc_channel_final_drop_clear,power_mw,59.1665
ddc_channel_final_drop_clear,setup_slack_ns,0.225721
ddc_channel_final_drop_clear,synth_cells,40467
ddc_channel_final_drop_clear,timed_endpoints,40401
ddc_channel_final_drop_clear,wire_length_um,3.12024e+06
