name,figure,value
rct_tile,bench_cycles,4000
rct_tile,bench_expiries_per_cycle,0.031
rct_tile,bench_occupancy,0.8765
rct_tile,bench_probes_per_cycle,0.5
rct_tile,bench_updates_per_cycle,0.7027
rct_tile,bench_workload_end_ns,6363
rct_tile,bench_workload_start_ns,2555
rct_tile,cell_area_um2,7621.35
rct_tile,core_area_um2,20560
rct_tile,die_area_um2,21255.3
rct_tile,excepted_endpoints,0
rct_tile,exceptions,1
rct_tile,hold_slack_ns,0.004214
rct_tile,period_ns,0.952
rct_tile,power_mw,66.0706
rct_tile,setup_slack_ns,0.005893
rct_tile,synth_cells,34328
rct_tile,timed_endpoints,58425
rct_tile,wire_length_um,474124
rct_timer,bench_arms_per_cycle,1.1851
rct_timer,bench_completions_per_cycle,0.9895
rct_timer,bench_cycles,12000
rct_timer,bench_expiries_per_cycle,0.2467
rct_timer,bench_old_deadlines_per_cycle,0.6739
rct_timer,bench_swaps_per_cycle,0.6743
rct_timer,cell_area_um2,6341.51
rct_timer,core_area_um2,13830.6
rct_timer,die_area_um2,14466.7
rct_timer,excepted_endpoints,0
rct_timer,exceptions,1
rct_timer,hold_slack_ns,0.0059
rct_timer,period_ns,0.952
rct_timer,power_mw,45.5082
rct_timer,setup_slack_ns,0.006005
rct_timer,synth_cells,32884
rct_timer,timed_endpoints,46040
rct_timer,wire_length_um,442070
rct_top,bench_bank_occupancy,0.8497
rct_top,bench_idle_lookup_latency_cycles,13
rct_top,bench_inserts_per_cycle,0.3967
rct_top,bench_lookups_per_cycle,1
rct_top,bench_moves_per_insert,1.3289
rct_top,cell_area_um2,14558.4
rct_top,core_area_um2,33900.2
rct_top,die_area_um2,141020
rct_top,excepted_endpoints,0
rct_top,exceptions,1
rct_top,hold_slack_ns,0.010128
rct_top,period_ns,0.952
rct_top,power_mw,337.305
rct_top,setup_slack_ns,0.009748
rct_top,synth_cells,70100
rct_top,timed_endpoints,88673
rct_top,wire_length_um,1.22247e+06
