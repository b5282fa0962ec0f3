# rct_top, functional mode (ps, fF)

source /opt/signoff/sdc.tcl
source constraints/ocv.sdc

# core clock
create_clock -name clk -period 952 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan_en is low throughout functional mode, so it is held and takes no port delay here. Shift
# mode times it as data.
set_case_analysis 0 [get_ports scan_en]

# RPC engine drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set outside [at_mean_arrival clk]

# insert and lookup streams
set streams_in [get_ports {ins_valid ins_data[*] lkp_valid lkp_data[*]}]
set_input_delay {*}$outside -max 380 $streams_in
set_input_delay {*}$outside -min 0 $streams_in
set_output_delay {*}$outside -max 430 [get_ports {ins_ready lkp_ready}]
set_output_delay {*}$outside -min 0 [get_ports {ins_ready lkp_ready}]

# completion stream
set_input_delay {*}$outside -max 475 [get_ports cpl_ready]
set_input_delay {*}$outside -min 0 [get_ports cpl_ready]
set_output_delay {*}$outside -max 430 [get_ports {cpl_valid cpl_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cpl_valid cpl_data[*]}]

# tick, reset and scan chains
set slow_in [get_ports {tick rst_n scan_in[*]}]
set_input_delay {*}$outside -max 520 $slow_in
set_input_delay {*}$outside -min 0 $slow_in
set_output_delay {*}$outside -max 430 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
