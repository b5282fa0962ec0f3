name,figure,value
rct_tile,bench_bank_occupancy,0.8596
rct_tile,bench_idle_lookup_latency_cycles,13
rct_tile,bench_inserts_per_cycle,0.416
rct_tile,bench_lookups_per_cycle,0.9978
rct_tile,bench_moves_per_insert,1.363
rct_tile,cell_area_um2,7609.01
rct_tile,core_area_um2,21685.7
rct_tile,die_area_um2,22338.9
rct_tile,excepted_endpoints,0
rct_tile,exceptions,2
rct_tile,hold_slack_ns,0.006837
rct_tile,period_ns,0.952
rct_tile,power_mw,53.1741
rct_tile,setup_slack_ns,0.019379
rct_tile,synth_cells,34213
rct_tile,timed_endpoints,46976
rct_tile,wire_length_um,454962
rct_timer,bench_bank_occupancy,0.8596
rct_timer,bench_idle_lookup_latency_cycles,13
rct_timer,bench_inserts_per_cycle,0.416
rct_timer,bench_lookups_per_cycle,0.9978
rct_timer,bench_moves_per_insert,1.363
rct_timer,cell_area_um2,6296.88
rct_timer,core_area_um2,16241
rct_timer,die_area_um2,16796.2
rct_timer,excepted_endpoints,0
rct_timer,exceptions,2
rct_timer,hold_slack_ns,0.007716
rct_timer,period_ns,0.952
rct_timer,power_mw,39.8157
rct_timer,setup_slack_ns,0.001073
rct_timer,synth_cells,32216
rct_timer,timed_endpoints,36608
rct_timer,wire_length_um,460028
