# rct_top, scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl
source constraints/ocv.sdc

# shift clock
create_clock -name clk -period 4000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# tester drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set outside [at_mean_arrival clk]

# every port, 40% of the shift period
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 1600 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 1600 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# scan enable
# scan_en is not held in this mode. It is timed as data to every scan flop's SE pin and every
# clock gate's test pin. The flow's repairs take these two delays as they are written here
# (scan_enable_as_data in flow/common/setup.tcl).
set_input_delay {*}$outside -max 1600 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
