# rct_timer: timer and completion partition
include = "signoff/rct_timer.limits.toml"
design = "designs/rct_timer.json"

[files]
synth = "build/rct_timer/synth/rct_timer.v"
def = "build/rct_timer/6_final.def"
gds = "build/rct_timer/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rct_timer.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rct_timer.shift.sdc"]

# Partition budgets. Every port is registered on both sides: an output has 200 ps from the clock
# to leave, and an input arrives 200 ps plus its top-level wire after the clock (the block's own
# budget plus the wire for scan inputs, which come straight from its pins). Scan inputs arrive no
# sooner than 40 ps, the least delay at FF of the top's wire from the pins to any partition.
[[timing.port]]
name = ["tile_completion_*", "arm_*", "expire_*"]
modes = ["func"]
input_ns = [0.0, 0.360]

[[timing.port]]
name = ["tick_count*", "top_completion_*", "completion_ready", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.420]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.040, 0.760]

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

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched after the first placement"
