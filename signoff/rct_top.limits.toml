# rct_top: assembled block, partitions as hardened macros
kind = "block"
kit = "asap7"
cells = 60000

# top share of the 3% static drop; each partition keeps 1%
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

# insert and lookup streams
[[timing.port]]
name = ["ins_valid", "ins_data*", "lkp_valid", "lkp_data*"]
modes = ["func"]
input_ns = [0.0, 0.380]

# completion stream
[[timing.port]]
name = ["cpl_ready"]
modes = ["func"]
input_ns = [0.0, 0.475]

# tick, reset and scan inputs in functional mode
[[timing.port]]
name = ["tick", "rst_n", "scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.520]

[[timing.port]]
name = ["ins_ready", "lkp_ready", "cpl_valid", "cpl_data*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.430]

# scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# RPC engine drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# sustained workload at 90% load
[[goal]]
figure = "bench_lookups_per_cycle"
min = 1.0

[[goal]]
figure = "bench_inserts_per_cycle"
min = 0.5

# lookup accepted to completion valid, without contention
[[goal]]
figure = "bench_idle_lookup_latency_cycles"
max = 14

# outline at RTL freeze: 62% starting utilization in both partitions, about 3:2
[[goal]]
figure = "die_area_um2"
max = 130000
