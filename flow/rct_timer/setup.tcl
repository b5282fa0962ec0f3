# rct_timer: timer and completion partition, north in the center column

set top rct_timer
lappend macro_views $platform/lef/fakeram_256x128.lef $nldm/fakeram_256x128.lib
lappend macro_views $platform/lef/fakeregfile_64x64.lef $nldm/fakeregfile_64x64.lib

# Outline in um. The timer is placed as drawn, so only its width keeps the 8.64 um step of the
# tracks and its height is a whole number of rows. The wheel SRAMs block M2 to M4 over most of the
# height, so the logic west and south of them routes through a narrow L. At 109.35 um global
# routing overflowed by 47,000 tracks; the 20.25 um added to the south strip leave 67 edges just
# over, each with free tracks beside it.
set die_width 129.6
set die_height 129.6
set core_margin 1.08

# wheel SRAM row and register files
# The channel runs between the two SRAMs of a facing pair, the row keeps a gap to the east edge,
# the register files are placed by their lower left corner, and the halo is kept free of rows.
set sram_channel 8.64
set row_east_gap 6.48
set regfile_origin {8.64 5.4}
set macro_halo 1.08

# placement and routing
set place_density 0.70
set min_layer M2
set max_layer M6

set scan_chains {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]} {scan_in[2] scan_out[2]} {scan_in[3] scan_out[3]}}
