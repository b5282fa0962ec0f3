# rct_top: the assembled block, with the tiles and the timer as hardened partitions

set top rct_top
foreach partition {rct_tile rct_timer} {
    lappend macro_views build/$partition/abstract/$partition.lef build/$partition/abstract/${partition}_%corner.lib
}

# Outline in um. The partitions stand side by side along the north edge, 2.16 um inside the die,
# with a channel of about 4.2 um between columns, so the width is four tiles, the timer, four
# channels and the edges. The height is the partitions' and a strip of 79.1 um below them for the
# top's own logic and the wires between the partitions' ports and the block's pins. The dispatcher
# spreads along the strip, and with 51.0 um about 2,700 nets crossed the strip beside the timer
# against some 1,550 tracks on M4 and M6, so global routing could not converge.
set die_width 450.6
set die_height 312.96
set core_margin 1.08

# partitions stand this far inside the die, with this channel between neighbours
set edge_margin 2.16
set partition_channel 4.2

# Rows are cut back this far from the partitions' edges, which leaves no row in the channels
# between them (tap cells in the channels stood under their blockages).
set macro_halo 2.16

# Height of the band under the partitions that holds each tile's channel registers and the
# completion unit (um)
set channel_band 24.0

# band below the partitions' south edges that global placement leaves free (um)
set pin_band_height 4.32

# The partitions' input budgets are held at every repair, with this much to spare (ps) for the
# difference between the views' timing and the flat timing that judges the budgets.
set budget_margin 10

# The hold budgets are held exactly. The scan inputs into the timer have a narrow window between
# their setup budget at SS and their hold budget at FF, and with 10 ps here the flat timing found
# scan_in[2] into the timer 0.3 ps short of setup at SS, and the hold budget still 4.4 ps short.
set budget_hold_margin 0

# placement and routing
set place_density 0.60
set min_layer M2
set max_layer M7

set scan_chains {{scan_in[20] scan_out[20]} {scan_in[21] scan_out[21]} {scan_in[22] scan_out[22]} {scan_in[23] scan_out[23]}}
