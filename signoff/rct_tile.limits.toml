# rct_tile: bank tile partition, placed four times
kind = "block"
kit = "asap7"
cells = 116000

# partition share of the 3% static drop
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power for the drop analysis
[power]
macro_mw.fakeram_256x128 = 1.5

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
