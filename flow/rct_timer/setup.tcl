# rct_timer: timer and completion partition, between the two tables on the north edge

set top rct_timer
lappend macro_views $platform/lef/fakeram_256x128.lef $nldm/fakeram_256x128.lib
lappend macro_views $platform/lef/fakeregfile_64x64.lef $nldm/fakeregfile_64x64.lib

# Outline in um. The timer is as tall as the tile, so the top's strip below the partitions is
# straight, and the width gives 62.0% starting utilization. Its 1,021 ports take every M5 track
# of the south edge that the straps leave free.
set die_width 62.448
set die_height 231.66
set core_margin 1.08

# wheel SRAMs and register files
# The channel runs between the two SRAMs of a facing pair. The south pair stands above a band of
# port logic band_south um tall, against the west edge, and the north pair against the east edge
# at the top, so that each pair has a free column beside it. The halo is kept free of rows.
set sram_channel 11.34
set band_south 27.0
set macro_halo 1.08

# placement and routing
set place_density 0.70
set min_layer M2
set max_layer M6

# M5 holds the 1,021 ports and the straps beside them, so it keeps the lower layers' track reserve.
# With none, global routing packed M5 and M6 full, and detailed routing stopped at 22,576
# violations, mostly on M5 above the port band and at the top of the south pair.
set upper_route_adjustment 0.10

set scan_chains {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]} {scan_in[2] scan_out[2]} {scan_in[3] scan_out[3]}}
