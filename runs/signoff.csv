name,figure,value
baobab_tg,bench_vector_rate,1
baobab_tg,bench_word_rate,1
baobab_tg,cell_area_um2,260089
baobab_tg,core_area_um2,4.47515e+06
baobab_tg,die_area_um2,4.545e+06
baobab_tg,excepted_endpoints,2186
baobab_tg,exceptions,10
baobab_tg,hold_slack_ns,0.023648
baobab_tg,max_delays_ns,7.5
baobab_tg,period_ns,7.5
baobab_tg,pin_rate_gbps,2.13333
baobab_tg,power_mw,166.569
baobab_tg,setup_slack_ns,0.065804
baobab_tg,synth_cells,5767
baobab_tg,timed_endpoints,14099
baobab_tg,wire_length_um,1.05012e+06
edge_channel,bench_latency_cycles,9
edge_channel,bench_word_rate,1
edge_channel,cell_area_um2,365099
edge_channel,core_area_um2,822954
edge_channel,die_area_um2,844959
edge_channel,excepted_endpoints,498
edge_channel,exceptions,6
edge_channel,hold_slack_ns,0.028835
edge_channel,max_delays_ns,4
edge_channel,period_ns,7.5
edge_channel,power_mw,38.454
edge_channel,setup_slack_ns,0.097116
edge_channel,synth_cells,12909
edge_channel,timed_endpoints,11576
edge_channel,wire_length_um,1.24677e+06
