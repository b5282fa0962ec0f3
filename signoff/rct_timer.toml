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

# Partition budgets, split at the pin on the 3:2 layouts (specification, Partition budgets). Scan
# inputs take the block's own budget plus the top's wire and arrive no sooner than 40 ps, the least
# delay at FF of the top's wire from the pins to any partition.
[[timing.port]]
name = ["tile_completion_data*"]
modes = ["func"]
input_ns = [0.0, 0.565]

[[timing.port]]
name = ["arm_*", "expire_ready*", "tile_completion_valid*"]
modes = ["func"]
input_ns = [0.0, 0.385]

[[timing.port]]
name = ["top_completion_data*"]
modes = ["func"]
input_ns = [0.0, 0.570]

[[timing.port]]
name = ["tick_count*", "top_completion_valid", "completion_ready", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.455]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.040, 0.700]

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
