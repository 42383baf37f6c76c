name,figure,value
dse_filter,bench_decoded_bytes_per_cycle,32
dse_filter,bench_index16_bytes_per_cycle,32
dse_filter,cell_area_um2,3764.75
dse_filter,core_area_um2,7620.09
dse_filter,die_area_um2,8144.39
dse_filter,excepted_endpoints,0
dse_filter,exceptions,2
dse_filter,hold_slack_ns,0.003516
dse_filter,period_ns,0.943
dse_filter,power_mw,43.851
dse_filter,setup_slack_ns,0.002025
dse_filter,synth_cells,26420
dse_filter,timed_endpoints,22292
dse_filter,wire_length_um,229831
dse_lane,bench_decoded_bytes_per_cycle,32
dse_lane,bench_index16_bytes_per_cycle,32
dse_lane,cell_area_um2,8993.51
dse_lane,core_area_um2,18439.9
dse_lane,die_area_um2,19068.9
dse_lane,excepted_endpoints,0
dse_lane,exceptions,2
dse_lane,hold_slack_ns,0.008383
dse_lane,period_ns,0.943
dse_lane,power_mw,44.877
dse_lane,setup_slack_ns,0.015117
dse_lane,synth_cells,59607
dse_lane,timed_endpoints,44524
dse_lane,wire_length_um,482433
dse_top,bench_decoded_bytes_per_cycle,32
dse_top,bench_index16_bytes_per_cycle,32
dse_top,cell_area_um2,6696.29
dse_top,core_area_um2,111718
dse_top,die_area_um2,114761
dse_top,excepted_endpoints,8
dse_top,exceptions,6
dse_top,hold_slack_ns,0.002098
dse_top,max_delays_ns,2.829
dse_top,period_ns,0.943
dse_top,power_mw,239.267
dse_top,setup_slack_ns,0.02022
dse_top,synth_cells,34842
dse_top,timed_endpoints,42696
dse_top,wire_length_um,499759
