# rct_tile: bank tile partition, hardened once and placed four times

set top rct_tile
lappend macro_views $platform/lef/fakeram_256x128.lef $nldm/fakeram_256x128.lib

# Outline in um. The width holds two facing pairs of SRAMs and their channels (89.56 um) inside the
# core margins, rounded to an odd number of half M5 pitches, so that a copy in MY keeps its pins on
# the top's M5 tracks. The height gives 62.0% starting utilization (850 rows).
set die_width 91.752
set die_height 231.66
set core_margin 1.08

# SRAM rows: pin channel between the two SRAMs of a facing pair, height of the logic band below
# the south row (the rest lies between the rows), and the ring kept free of rows
set sram_channel 11.34
set band_south 32.4
set macro_halo 1.08

# placement and routing
set place_density 0.70
set min_layer M2
set max_layer M6

set scan_chains {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]} {scan_in[2] scan_out[2]} {scan_in[3] scan_out[3]}}
