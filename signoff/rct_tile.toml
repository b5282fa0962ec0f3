# rct_tile: bank tile partition, hardened once and placed four times
include = "signoff/rct_tile.limits.toml"
design = "designs/rct_tile.json"

[files]
synth = "build/rct_tile/synth/rct_tile.v"
def = "build/rct_tile/6_final.def"
gds = "build/rct_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rct_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rct_tile.shift.sdc"]

# Partition budgets, split at the pin on the 3:2 layouts (specification, Partition budgets). Scan
# inputs take the block's own budget plus the top's wire and arrive no sooner than 40 ps, the least
# delay at FF of the top's wire from the pins to any partition.
[[timing.port]]
name = ["probe_bucket*", "probe_id*", "probe_key*", "probe_tag*", "update_bucket*", "update_context*",
        "update_deadline*", "update_hint_*", "update_inject", "update_key*", "update_op*", "update_stash*",
        "update_tag*"]
modes = ["func"]
input_ns = [0.0, 0.585]

[[timing.port]]
name = ["probe_valid", "update_valid", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.440]

[[timing.port]]
name = ["ecc_flip_mask*"]
modes = ["func"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = ["expire_*"]
modes = ["func"]
input_ns = [0.0, 0.485]

[[timing.port]]
name = ["arm_ready", "completion_ready"]
modes = ["func"]
input_ns = [0.0, 0.325]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.040, 0.755]

[[timing.port]]
name = ["*"]
modes = ["func"]
output_ns = [0.0, 0.705]

# scan shift, as at the block's pins, and scan inputs at least 40 ps (1%) late
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_pct = [1, 40]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# neighbours' drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 15.0

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched after the first placement"

# Activity from the tile's own workload run, over its measured window only (the fill before it
# writes one entry a cycle and would understate probe traffic)
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
