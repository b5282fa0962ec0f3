# Clock tree settings

# Clock wires are estimated on M5, whose resistance is a third of the platform's general figure.
set_wire_rc -clock -layer M5

set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root BUFx16f_ASAP7_75t_L

# Leaves of 16 sinks, since a leaf of 24 clock gates (2.3 fF each) left their pins at 59.8 ps
# at TT against the limit of 60.
set clock_cluster_size 16

# Leaves span 25 um at most. With 40, a leaf of clock gates 40 um apart left the far gates' pins at
# 61 ps at TT against the limit of 60.
set clock_cluster_diameter 25

# most clock-gate pins on one net of the tree
set max_gate_loads 12

# hold slack kept in hand (ps) by the repair after the tree
set hold_margin 5

# SRAMs whose clock pins hang on a buffer of their own beside the nearest register leaf
set leaf_macros {fakeram_256x128 fakeregfile_64x64}
set macro_clock_buffer BUFx8_ASAP7_75t_L

# how much sooner the SRAMs' clock arrives than the nearest register leaf's input, in ps at SS
set macro_clock_lead 80

# clock gates whose registers arrive later than the mean by more than this (ps at SS) climb the tree
set gate_balance_margin 0

# The timer's port registers saw the clock at a mean of 280.6 ps from its pin and the tile's at
# 326.5 ps (ninth pass, 45.9 ps apart against the clock plan's 30). Buffers at the clock pin delay
# every register of the timer alike. One alone gave 290.3 ps, since it also took the long wire to
# the root off the pin's driver; two gave 310.4 ps and three 322.5 ps, but with three the port
# registers spread over 33.4 ps after the port clock step.
set clock_root_delay {BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
