# rct_tile: bank tile partition, hardened once and placed four times

set top rct_tile
lappend macro_views $platform/lef/fakeram_256x128.lef $nldm/fakeram_256x128.lib

# Outline in um. The height is a whole number of rows and of M4 tracks (2.16 um), so that copies
# mirrored top to bottom can be brought onto the top's M4 tracks. At 114.48 um the scan flops,
# repairs, clock tree and hold buffers filled 87% of the rows beside the SRAMs, and hold repair
# found no room; 8.64 um more brings that to about 74%.
set die_width 181.44
set die_height 123.12
set core_margin 1.08

# SRAM row: pin channel between the two SRAMs of a facing pair, and the ring kept free of rows
set sram_channel 11.34
set macro_halo 1.08

# placement and routing
set place_density 0.70
set min_layer M2
set max_layer M6

set scan_chains {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]} {scan_in[2] scan_out[2]} {scan_in[3] scan_out[3]}}
