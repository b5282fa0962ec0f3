# Tile floorplan, drawn as u_tile_a0 sees it (R0, west of the timer)
#
# Each bank's four SRAMs stand in a row of two facing pairs around their pin channels, bank 0's
# above a band of logic along the south edge and bank 1's on the north edge. Both rows face down:
# bank 0's channels open onto the south band, which also takes the ports and the logic that talks
# to them, and bank 1's onto the band between the rows. Only bank 1's traffic with the south band
# crosses the south row, on M5 and M6 over the SRAMs and through its channels. With the ports
# running up over a south row on the edge, M5 over that row was 136% full at its top.

set block [ord::get_db_block]

# SRAMs by bank, slot pair (S0, S1) before context pair (C0, C1)
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set name [$inst getName]
    if {![regexp {g_bank\\?\[(\d)\\?\].*g_sram\\?\[(\d)\\?\]\.u_(slot|context)} $name -> bank index kind]} {
        error "floorplan: SRAM $name has no bank, kind and index in its name"
    }
    lappend srams [list $name [expr {$bank * 4 + ($kind eq "context") * 2 + $index}]]
}
if {[llength $srams] != 8} { error "floorplan: expected 8 SRAMs, found [llength $srams]" }
set srams [lmap item [lsort -integer -index 1 $srams] { lindex $item 0 }]

# The SRAM's pins lie on M4 tracks only when its origin is half an M4 pitch (0.024 um) off a whole
# number of pitches above the die's edge, since both rows are mirrored top to bottom.
set sram_width 16.72
set sram_height 84.0
set south [expr {ceil(($core_margin + $band_south - 0.024) / 0.048) * 0.048 + 0.024}]
set north [expr {floor(($die_height - $core_margin - $sram_height - 0.024) / 0.048) * 0.048 + 0.024}]

# Mirrored top to bottom, each row has its clock and address pins at its south end, next to the
# band its bank's logic fills.
foreach {row y} [list [lrange $srams 0 3] $south [lrange $srams 4 7] $north] {
    set orientations {R180 MX}
    set x $core_margin
    foreach {left right} $row {
        place_macro -macro_name $left -location [list $x $y] -orientation [lindex $orientations 0] -exact
        set x [expr {$x + $sram_width + $sram_channel}]
        place_macro -macro_name $right -location [list $x $y] -orientation [lindex $orientations 1] -exact
        set x [expr {$x + $sram_width}]
    }
}
foreach name $srams {
    [$block findInst $name] setPlacementStatus FIRM
}
puts [format "floorplan: SRAM rows at %.3f and %.3f um, bands of %.2f and %.2f um" $south $north \
    [expr {$south - $core_margin}] [expr {$north - $south - $sram_height}]]
