# Routing settings of the timer, after the shared ones

# Clock gates whose registers arrive more than this after the mean (ps at SS, on global routes)
# once the repairs have placed them take the next stronger of these cells. The repairs left 17
# gates tens of um from their branch's root buffer (the farthest 39.5 um away, its registers 68.8 ps
# after the mean once routed), and those branches decided the timer's port register skew. Global
# routes put such branches 10 to 40 ps later than the extracted wires do, so the margin is smaller
# than what the skew allows.
set gate_drive_margin 20
set gate_drive_cells {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}

# Hold kept in hand by the ECO rounds (ps), as in the tile
set eco_hold_margin 5

# One round of the port clock balance. The timer's rows are 93% full, and a second round's 116
# early-group buffers made the legalizer move 196 cells over 12 rows (new buffers up to 121.7 um from
# their groups), which left an output path 16.1 ps short and the port registers 40.5 ps apart. After
# the first round they spread 26.9 ps.
set port_clock_rounds 1
