# rct_tile, functional mode (ps, fF)

source /opt/signoff/sdc.tcl
source constraints/ocv.sdc

# The SRAM has a typical view only, so it takes 10% where cells take 5%.
set sram [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 $sram
set_timing_derate -late -cell_delay 1.10 $sram
set_timing_derate -late -cell_check 1.10 $sram

# core clock
create_clock -name clk -period 952 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads at the partition edge
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
# The top's wires from the tile's south pins carry up to 13.7 fF (arm outputs into the timer on
# the 3:2 layouts), so the outputs drive 15 fF.
set_load 15 [all_outputs]

set outside [at_mean_arrival clk]

# Every port is registered on both sides. The budgets split each path at the pin on the 3:2
# layouts, the top's wire and register against this partition's own logic (specification,
# Partition budgets).

# top logic: probe and update data
set from_top [get_ports {probe_bucket* probe_id* probe_key* probe_tag* update_bucket* update_context* \
    update_deadline* update_hint_* update_inject update_key* update_op* update_stash* update_tag*}]
set_input_delay {*}$outside -max 585 $from_top
set_input_delay {*}$outside -min 0 $from_top

# top logic: probe and update valids and reset, which fan out into the tile's control
set top_control [get_ports {probe_valid update_valid rst_n}]
set_input_delay {*}$outside -max 440 $top_control
set_input_delay {*}$outside -min 0 $top_control

# error injection mask, one register in the top for all four tiles
set static [get_ports -filter "direction == input" {ecc_flip_mask*}]
set_input_delay {*}$outside -max 550 $static
set_input_delay {*}$outside -min 0 $static

# timer: expiries
set from_timer [get_ports -filter "direction == input" {expire_*}]
set_input_delay {*}$outside -max 485 $from_timer
set_input_delay {*}$outside -min 0 $from_timer

# timer: arm and completion ready
set timer_ready [get_ports {arm_ready completion_ready}]
set_input_delay {*}$outside -max 325 $timer_ready
set_input_delay {*}$outside -min 0 $timer_ready

# Scan chains from the block's pins. The top's wire from the pins to any partition is over 200 um
# and takes at least 40 ps at FF. With less than that, the first flop of a chain cannot meet hold
# at FF and setup at SS together.
set_input_delay {*}$outside -max 755 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 40 [get_ports {scan_in[*]}]

# every output, to the top, the timer or the block's pins
set_output_delay {*}$outside -max 705 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
