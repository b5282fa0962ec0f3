# Clock tree settings

# Clock wires are estimated on M5, whose resistance is a third of the platform's general figure.
set_wire_rc -clock -layer M5

set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root BUFx16f_ASAP7_75t_L
set clock_cluster_size 24

# Leaves span 25 um at most. With 40, the far clock gates of a leaf reached 60.1 ps at TT, at the
# limit of 60.
set clock_cluster_diameter 25

# most clock-gate pins on one net of the tree
set max_gate_loads 12

# hold slack kept in hand (ps) by the repair after the tree
set hold_margin 5

# The top has no SRAMs of its own. Its partitions stay on the tree, balanced by their views.
set leaf_macros {}

# The partitions' registers saw the clock 70.5 to 84.3 ps before the mean of the top's own
# registers, against 30 ps in the clock plan. Each partition's clock pin gets buffers until its
# registers, as estimated at this stage, come within partition_clock_lag ps before the top's
# registers. The routed tree moves the partitions later against the top than this stage estimates:
# brought level here, their port registers came out 26.2 to 42.8 ps late.
set partition_clock_lag 30
set partition_clock_buffer BUFx12f_ASAP7_75t_L
