name,figure,value
baobab_tg,bench_vector_rate,1
baobab_tg,bench_word_rate,1
baobab_tg,cell_area_um2,262671
baobab_tg,core_area_um2,4.47515e+06
baobab_tg,die_area_um2,4.545e+06
baobab_tg,excepted_endpoints,2062
baobab_tg,exceptions,10
baobab_tg,hold_slack_ns,0.026891
baobab_tg,max_delays_ns,7.5
baobab_tg,period_ns,7.5
baobab_tg,pin_rate_gbps,2.13333
baobab_tg,power_mw,166.799
baobab_tg,setup_slack_ns,0.090714
baobab_tg,synth_cells,5804
baobab_tg,timed_endpoints,13981
baobab_tg,wire_length_um,1.07278e+06
edge_channel,bench_latency_cycles,9
edge_channel,bench_word_rate,1
edge_channel,cell_area_um2,365331
edge_channel,core_area_um2,822954
edge_channel,die_area_um2,844959
edge_channel,excepted_endpoints,496
edge_channel,exceptions,6
edge_channel,hold_slack_ns,0.030121
edge_channel,max_delays_ns,4
edge_channel,period_ns,7.5
edge_channel,power_mw,38.4849
edge_channel,setup_slack_ns,0.132097
edge_channel,synth_cells,12909
edge_channel,timed_endpoints,11575
edge_channel,wire_length_um,1.24797e+06
