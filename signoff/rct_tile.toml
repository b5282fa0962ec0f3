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

# Partition budgets. Every port is registered on both sides: an output has 200 ps from the clock
# to leave, and an input arrives 200 ps plus its top-level wire after the clock (the block's own
# budget plus the wire for scan inputs, which come straight from its pins). Scan inputs arrive no
# sooner than 40 ps, the least delay at FF of the top's wire from the pins to any partition.
[[timing.port]]
name = ["probe_*", "update_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.420]

[[timing.port]]
name = ["ecc_flip_mask*"]
modes = ["func"]
input_ns = [0.0, 0.520]

[[timing.port]]
name = ["arm_*", "expire_*", "completion_*"]
modes = ["func"]
input_ns = [0.0, 0.360]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.040, 0.780]

[[timing.port]]
name = ["*"]
modes = ["func"]
output_ns = [0.0, 0.722]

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
load_ff = 5.0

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
