name,figure,value
rct_tile,bench_cycles,4000
rct_tile,bench_expiries_per_cycle,0.031
rct_tile,bench_occupancy,0.8765
rct_tile,bench_probes_per_cycle,0.5
rct_tile,bench_updates_per_cycle,0.7027
rct_tile,bench_workload_end_ns,6363
rct_tile,bench_workload_start_ns,2555
rct_tile,cell_area_um2,7587.32
rct_tile,core_area_um2,20560
rct_tile,die_area_um2,21255.3
rct_tile,excepted_endpoints,0
rct_tile,exceptions,2
rct_tile,hold_slack_ns,0.004134
rct_tile,period_ns,0.952
rct_tile,power_mw,65.9117
rct_tile,setup_slack_ns,0.008743
rct_tile,synth_cells,33615
rct_tile,timed_endpoints,46832
rct_tile,wire_length_um,520522
rct_timer,bench_bank_occupancy,0.8596
rct_timer,bench_idle_lookup_latency_cycles,13
rct_timer,bench_inserts_per_cycle,0.416
rct_timer,bench_lookups_per_cycle,0.9978
rct_timer,bench_moves_per_insert,1.363
rct_timer,cell_area_um2,6342.33
rct_timer,core_area_um2,16241
rct_timer,die_area_um2,16796.2
rct_timer,excepted_endpoints,0
rct_timer,exceptions,2
rct_timer,hold_slack_ns,0.006975
rct_timer,period_ns,0.952
rct_timer,power_mw,40.2428
rct_timer,setup_slack_ns,0.010109
rct_timer,synth_cells,32216
rct_timer,timed_endpoints,36608
rct_timer,wire_length_um,466946
rct_top,bench_bank_occupancy,0.8596
rct_top,bench_idle_lookup_latency_cycles,13
rct_top,bench_inserts_per_cycle,0.416
rct_top,bench_lookups_per_cycle,0.9978
rct_top,bench_moves_per_insert,1.363
rct_top,cell_area_um2,13259.9
rct_top,core_area_um2,131010
rct_top,die_area_um2,132680
rct_top,excepted_endpoints,0
rct_top,exceptions,2
rct_top,hold_slack_ns,0.010002
rct_top,period_ns,0.952
rct_top,power_mw,275.449
rct_top,setup_slack_ns,0.038297
rct_top,synth_cells,69019
rct_top,timed_endpoints,70680
rct_top,wire_length_um,850090
