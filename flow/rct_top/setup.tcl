# rct_top: the assembled block, with the tiles and the timer as hardened partitions

set top rct_top
foreach partition {rct_tile rct_timer} {
    lappend macro_views build/$partition/abstract/$partition.lef build/$partition/abstract/${partition}_%corner.lib
}

# Outline in um. The tiles fill the corners, the timer and the top logic share the center column,
# and every gap between partitions is a plain channel. The ports of the north tiles face the timer,
# so their wires to the top logic run down the channels beside it, which are as wide as the
# specification's 12 um allow (11.9 um). At 6.5 um global routing asked up to four times the
# tracks there.
set die_width 520.56
set die_height 254.88
set core_margin 1.08

# partitions stand this far inside the die
set edge_margin 2.16

# rows cut back from the partitions' edges
set macro_halo 1.08

# placement and routing
set place_density 0.60
set min_layer M2
set max_layer M7

set scan_chains {{scan_in[20] scan_out[20]} {scan_in[21] scan_out[21]} {scan_in[22] scan_out[22]} {scan_in[23] scan_out[23]}}
