name,figure,value
mrl_level,bench_bist_cycles,10420
mrl_level,bench_lookup_latency_cycles,12
mrl_level,bench_lookups_per_kcycle,977.3
mrl_level,cell_area_um2,1755.37
mrl_level,core_area_um2,17914
mrl_level,die_area_um2,19091.6
mrl_level,excepted_endpoints,0
mrl_level,exceptions,4
mrl_level,hold_slack_ns,0.011651
mrl_level,period_ns,0.8
mrl_level,power_mw,34.7007
mrl_level,setup_slack_ns,0.040826
mrl_level,synth_cells,9036
mrl_level,timed_endpoints,16709
mrl_level,wire_length_um,173927
mrl_level_1333,bench_bist_cycles,10405
mrl_level_1333,bench_lookup_latency_cycles,12
mrl_level_1333,bench_lookups_per_kcycle,978.7
mrl_level_1333,cell_area_um2,1736.13
mrl_level_1333,core_area_um2,17914
mrl_level_1333,die_area_um2,19091.6
mrl_level_1333,excepted_endpoints,0
mrl_level_1333,exceptions,4
mrl_level_1333,hold_slack_ns,0.009167
mrl_level_1333,period_ns,0.75
mrl_level_1333,power_mw,36.9239
mrl_level_1333,setup_slack_ns,0.038351
mrl_level_1333,synth_cells,8725
mrl_level_1333,timed_endpoints,16709
mrl_level_1333,wire_length_um,172536
mrl_top,bench_bist_cycles,10420
mrl_top,bench_lookup_latency_cycles,12
mrl_top,bench_lookups_per_kcycle,977.3
mrl_top,cell_area_um2,1775.64
mrl_top,core_area_um2,14479.8
mrl_top,die_area_um2,93911.6
mrl_top,excepted_endpoints,7947
mrl_top,exceptions,24
mrl_top,hold_slack_ns,0.010065
mrl_top,max_delays_ns,5.8
mrl_top,period_ns,0.8
mrl_top,power_mw,188.135
mrl_top,setup_slack_ns,0.034477
mrl_top,synth_cells,7904
mrl_top,timed_endpoints,19995
mrl_top,wire_length_um,145893
mrl_top-eco,bench_bist_cycles,10420
mrl_top-eco,bench_lookup_latency_cycles,12
mrl_top-eco,bench_lookups_per_kcycle,977.3
mrl_top-eco,cell_area_um2,1775.64
mrl_top-eco,core_area_um2,14479.8
mrl_top-eco,die_area_um2,93911.6
mrl_top-eco,excepted_endpoints,7947
mrl_top-eco,exceptions,24
mrl_top-eco,hold_slack_ns,0.010065
mrl_top-eco,max_delays_ns,5.8
mrl_top-eco,period_ns,0.8
mrl_top-eco,power_mw,188.137
mrl_top-eco,setup_slack_ns,0.034477
mrl_top-eco,synth_cells,7875
mrl_top-eco,timed_endpoints,19995
mrl_top-eco,wire_length_um,146603
mrl_top-entry,bench_bist_cycles,10420
mrl_top-entry,bench_lookup_latency_cycles,12
mrl_top-entry,bench_lookups_per_kcycle,977.3
mrl_top-entry,cell_area_um2,1775.99
mrl_top-entry,core_area_um2,53533.8
mrl_top-entry,die_area_um2,93911.6
mrl_top-entry,excepted_endpoints,7947
mrl_top-entry,exceptions,24
mrl_top-entry,hold_slack_ns,0.008627
mrl_top-entry,max_delays_ns,5.8
mrl_top-entry,period_ns,0.8
mrl_top-entry,power_mw,188.154
mrl_top-entry,setup_slack_ns,0.032442
mrl_top-entry,synth_cells,7875
mrl_top-entry,timed_endpoints,19995
mrl_top-entry,wire_length_um,146604
mrl_top-reset,bench_bist_cycles,10420
mrl_top-reset,bench_lookup_latency_cycles,12
mrl_top-reset,bench_lookups_per_kcycle,977.3
mrl_top-reset,cell_area_um2,1775.99
mrl_top-reset,core_area_um2,53533.8
mrl_top-reset,die_area_um2,93911.6
mrl_top-reset,excepted_endpoints,7947
mrl_top-reset,exceptions,24
mrl_top-reset,hold_slack_ns,0.008627
mrl_top-reset,max_delays_ns,5.8
mrl_top-reset,period_ns,0.8
mrl_top-reset,power_mw,188.154
mrl_top-reset,setup_slack_ns,0.031503
mrl_top-reset,synth_cells,7917
mrl_top-reset,timed_endpoints,19995
mrl_top-reset,wire_length_um,146639
mrl_top_1333,bench_bist_cycles,10405
mrl_top_1333,bench_lookup_latency_cycles,12
mrl_top_1333,bench_lookups_per_kcycle,978.7
mrl_top_1333,cell_area_um2,1767.85
mrl_top_1333,core_area_um2,14479.8
mrl_top_1333,die_area_um2,93911.6
mrl_top_1333,excepted_endpoints,7947
mrl_top_1333,exceptions,24
mrl_top_1333,hold_slack_ns,0.005447
mrl_top_1333,max_delays_ns,5.75
mrl_top_1333,period_ns,0.75
mrl_top_1333,power_mw,200.448
mrl_top_1333,setup_slack_ns,0.024664
mrl_top_1333,synth_cells,7820
mrl_top_1333,timed_endpoints,19995
mrl_top_1333,wire_length_um,143253
mrl_top_1333-entry,bench_bist_cycles,10405
mrl_top_1333-entry,bench_lookup_latency_cycles,12
mrl_top_1333-entry,bench_lookups_per_kcycle,978.7
mrl_top_1333-entry,cell_area_um2,1768.2
mrl_top_1333-entry,core_area_um2,53533.8
mrl_top_1333-entry,die_area_um2,93911.6
mrl_top_1333-entry,excepted_endpoints,7947
mrl_top_1333-entry,exceptions,24
mrl_top_1333-entry,hold_slack_ns,0.004272
mrl_top_1333-entry,max_delays_ns,5.75
mrl_top_1333-entry,period_ns,0.75
mrl_top_1333-entry,power_mw,200.468
mrl_top_1333-entry,setup_slack_ns,0.023295
mrl_top_1333-entry,synth_cells,7820
mrl_top_1333-entry,timed_endpoints,19995
mrl_top_1333-entry,wire_length_um,143255
mrl_top_1333-reset,bench_bist_cycles,10405
mrl_top_1333-reset,bench_lookup_latency_cycles,12
mrl_top_1333-reset,bench_lookups_per_kcycle,978.7
mrl_top_1333-reset,cell_area_um2,1768.2
mrl_top_1333-reset,core_area_um2,53533.8
mrl_top_1333-reset,die_area_um2,93911.6
mrl_top_1333-reset,excepted_endpoints,7947
mrl_top_1333-reset,exceptions,24
mrl_top_1333-reset,hold_slack_ns,0.004118
mrl_top_1333-reset,max_delays_ns,5.75
mrl_top_1333-reset,period_ns,0.75
mrl_top_1333-reset,power_mw,200.468
mrl_top_1333-reset,setup_slack_ns,0.023295
mrl_top_1333-reset,synth_cells,7849
mrl_top_1333-reset,timed_endpoints,19995
mrl_top_1333-reset,wire_length_um,143297
