name,figure,value
edge_channel,bench_latency_cycles,9
edge_channel,bench_word_rate,1
edge_channel,cell_area_um2,377158
edge_channel,core_area_um2,822954
edge_channel,die_area_um2,844959
edge_channel,excepted_endpoints,520
edge_channel,exceptions,6
edge_channel,hold_slack_ns,0.040211
edge_channel,max_delays_ns,4
edge_channel,period_ns,7.5
edge_channel,power_mw,45.9315
edge_channel,setup_slack_ns,0.054646
edge_channel,synth_cells,12999
edge_channel,timed_endpoints,11573
edge_channel,wire_length_um,1.27697e+06
