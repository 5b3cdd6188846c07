name,figure,value
ddc_channel,bench_cycles,36625
ddc_channel,bench_latency_cycles,3096
ddc_channel,bench_latency_spread_cycles,0
ddc_channel,bench_pairs_per_cycle,1
ddc_channel,cell_area_um2,821638
ddc_channel,core_area_um2,2.3507e+06
ddc_channel,die_area_um2,2.41965e+06
ddc_channel,excepted_endpoints,1162
ddc_channel,exceptions,16
ddc_channel,hold_slack_ns,0.045832
ddc_channel,max_delays_ns,8.333
ddc_channel,period_ns,8.333
ddc_channel,power_mw,54.0723
ddc_channel,setup_slack_ns,0.337036
ddc_channel,synth_cells,36686
ddc_channel,timed_endpoints,37867
ddc_channel,wire_length_um,2.87002e+06
ddc_channel_final,bench_cycles,36625
ddc_channel_final,bench_latency_cycles,3096
ddc_channel_final,bench_latency_spread_cycles,0
ddc_channel_final,bench_pairs_per_cycle,1
ddc_channel_final,cell_area_um2,887528
ddc_channel_final,core_area_um2,2.3507e+06
ddc_channel_final,die_area_um2,2.41965e+06
ddc_channel_final,excepted_endpoints,1162
ddc_channel_final,exceptions,16
ddc_channel_final,hold_slack_ns,0.043179
ddc_channel_final,max_delays_ns,8.333
ddc_channel_final,period_ns,8.333
ddc_channel_final,power_mw,58.6433
ddc_channel_final,setup_slack_ns,0.162403
ddc_channel_final,synth_cells,40452
ddc_channel_final,timed_endpoints,40409
ddc_channel_final,wire_length_um,3.19689e+06
