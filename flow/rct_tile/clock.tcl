# Clock tree settings

# Clock wires are estimated on M5, whose resistance is a third of the platform's general figure.
set_wire_rc -clock -layer M5

set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root BUFx16f_ASAP7_75t_L
set clock_cluster_size 24
set clock_cluster_diameter 40
set hold_margin 10
