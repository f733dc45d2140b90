name,figure,value
ssu_channel,bench_ingest_per_kcycle,3933
ssu_channel,cell_area_um2,4865.14
ssu_channel,core_area_um2,9429.76
ssu_channel,die_area_um2,9602.39
ssu_channel,excepted_endpoints,0
ssu_channel,exceptions,2
ssu_channel,hold_slack_ns,0.015348
ssu_channel,period_ns,1.176
ssu_channel,power_mw,24.6965
ssu_channel,setup_slack_ns,0.131392
ssu_channel,synth_cells,26502
ssu_channel,timed_endpoints,25738
ssu_channel,wire_length_um,242686
ssu_top,bench_ingest_per_kcycle,3933
ssu_top,cell_area_um2,9972.17
ssu_top,core_area_um2,190087
ssu_top,die_area_um2,190096
ssu_top,excepted_endpoints,5342
ssu_top,exceptions,11
ssu_top,hold_slack_ns,0.010119
ssu_top,max_delays_ns,11.176
ssu_top,period_ns,1.176
ssu_top,power_mw,218.99
ssu_top,setup_slack_ns,0.115531
ssu_top,synth_cells,38117
ssu_top,timed_endpoints,47224
ssu_top,wire_length_um,665282
