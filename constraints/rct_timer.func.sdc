# rct_timer, functional mode (ps, fF)

source /opt/signoff/sdc.tcl
source constraints/ocv.sdc

# The SRAM and register file have typical views only, so they take 10% where cells take 5%.
set macros [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros
set_timing_derate -late -cell_check 1.10 $macros

# core clock
create_clock -name clk -period 952 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads at the partition edge
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set outside [at_mean_arrival clk]

# Every port is registered on both sides. The budgets split each path at the pin on the 3:2
# layouts, the top's wire and register against this partition's own logic (specification,
# Partition budgets).

# bank tiles: completion data
set from_tiles [get_ports {tile_completion_data*}]
set_input_delay {*}$outside -max 565 $from_tiles
set_input_delay {*}$outside -min 0 $from_tiles

# bank tiles: arms, expiry ready and completion valids
set arms [get_ports -filter "direction == input" {arm_* expire_ready* tile_completion_valid*}]
set_input_delay {*}$outside -max 385 $arms
set_input_delay {*}$outside -min 0 $arms

# top logic: top completion data
set from_top [get_ports {top_completion_data*}]
set_input_delay {*}$outside -max 570 $from_top
set_input_delay {*}$outside -min 0 $from_top

# top logic: tick count, top completion valid, merged completion ready and reset
set top_control [get_ports {tick_count* top_completion_valid completion_ready rst_n}]
set_input_delay {*}$outside -max 455 $top_control
set_input_delay {*}$outside -min 0 $top_control

# Scan chains from the block's pins. The top's wire from the pins to any partition is over 200 um
# and takes at least 40 ps at FF. With less than that, the first flop of a chain cannot meet hold
# at FF and setup at SS together.
set_input_delay {*}$outside -max 700 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 40 [get_ports {scan_in[*]}]

# every output, to the tiles, the top or the block's pins
set_output_delay {*}$outside -max 705 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
