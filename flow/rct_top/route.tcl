# Routing settings of the top, beside the shared ones

# The platform gives M8 and M9 no resistance. The values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The block's output pins drive the NIC's load, so a delay cell at an output gets a buffer after it
# in the ECO stage's last round.
set eco_buffer_delay_outputs 1

# The hold repair of the ECO round at FF leaves the input port buffers as they are.
set eco_keep_port_buffers 1

# Delay cells of one and two stages only. The scan inputs into the timer have a narrow window, 144 ps
# from the pin at SS for setup and 58 ps at FF for hold, and the round at FF padded one with an
# HB3xp67 that left hold 16.9 ps over at FF and setup 2.0 ps short at SS.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_*}

# In the ECO stage's last round, a delay cell that drives a partition input over more than
# eco_partition_wire um, on a path with less than eco_partition_setup_margin ps of setup, gets a
# buffer after it (flow/common/eco.tcl).
set eco_buffer_delay_partition_pins 1
set eco_partition_wire 20
set eco_partition_setup_margin 15
set eco_partition_buffer_cell BUFx4_ASAP7_75t_L

# In the ECO round at FF, delay cells come off a partition input that keeps more than twice
# eco_trim_hold_margin ps of hold, as long as that margin stays (flow/common/eco.tcl).
set eco_trim_partition_hold 1
set eco_trim_hold_margin 8
