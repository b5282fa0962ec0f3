# rct_timer, scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl
source constraints/ocv.sdc

# The SRAM and register file have typical views only, so they take 10% where cells take 5%.
set macros [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros
set_timing_derate -late -cell_check 1.10 $macros

# shift clock
create_clock -name clk -period 4000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# drivers and loads at the partition edge
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set outside [at_mean_arrival clk]

# every port, 40% of the shift period as at the block's pins
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 1600 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 1600 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Scan chains run from the block's pins, which take 1,600 ps at the block's edge, so the
# partition's scan ports get the top's wire on top of that, as in functional mode (210 ps), and
# scan inputs arrive at least 40 ps late.
set_input_delay {*}$outside -max 1810 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 40 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 1810 [get_ports {scan_out[*]}]

# scan enable
# scan_en is not held in this mode. It is timed as data to every scan flop's SE pin and every clock
# gate's test pin. Through the top's buffer tree it reached the timer's pin up to 2,193 ps after the
# mean clock arrival at SS on the layouts of commit 16dd6cf, so it gets the block pin's 1,600 ps
# and 700 ps for that tree, and may come as early as at the block's pin. The flow's repairs take
# these two delays as they are written here (scan_enable_as_data in flow/common/setup.tcl).
set_input_delay {*}$outside -max 2300 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
