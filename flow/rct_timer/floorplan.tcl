# Timer floorplan, between the two tables on the north edge of the die
#
# The ports enter a band of port logic along the south edge: arm queues, expiry, the completion
# merge and its queue. Above it the wheel SRAMs stand in two facing pairs, the south pair (W0, W1)
# against the west edge and the north pair (W2, W3) against the east edge at the top. Both pairs'
# channels open onto the wheel logic between them, which also spreads into the column beside each
# pair. The completion queue's register files stand in the column east of the south pair, just
# above the port band.

set block [ord::get_db_block]
set core_east [expr {[[$block getCoreArea] xMax] / double([$block getDbUnitsPerMicron])}]

proc instances_of {master} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend names [$inst getName] }
    }
    return [lsort -dictionary $names]
}

# wheel SRAMs W0 to W3
set srams [instances_of fakeram_256x128]
if {[llength $srams] != 4} { error "floorplan: expected 4 SRAMs, found [llength $srams]" }
set sram_width 16.72
set sram_height 84.0
set pair [expr {2 * $sram_width + $sram_channel}]

# Macro pins lie on M4 tracks only when the origin is a whole number of M4 pitches (0.048 um) above
# the die's edge, or half a pitch off that where the macro is mirrored top to bottom.
set south [expr {ceil(($core_margin + $band_south) / 0.048) * 0.048}]
set north [expr {floor(($die_height - $core_margin - $sram_height - 0.024) / 0.048) * 0.048 + 0.024}]
set west $core_margin
set east [expr {floor(($core_east - $pair) / 0.054) * 0.054}]

# The south pair keeps its clock and address pins at the top and the north pair is mirrored to
# face it, so both face the wheel logic.
foreach {left right x y orientations} [list {*}[lrange $srams 0 1] $west $south {MY R0} \
        {*}[lrange $srams 2 3] $east $north {R180 MX}] {
    place_macro -macro_name $left -location [list $x $y] -orientation [lindex $orientations 0] -exact
    place_macro -macro_name $right -location [list [expr {$x + $sram_width + $sram_channel}] $y] \
        -orientation [lindex $orientations 1] -exact
}

# completion queue, bits [63:0] below [127:64], pins facing west
set regfiles [instances_of fakeregfile_64x64]
if {[llength $regfiles] != 2} { error "floorplan: expected 2 register files, found [llength $regfiles]" }
set regfile_width 8.36
set regfile_height 28.0
set x [expr {floor(($core_east - $regfile_width) / 0.054) * 0.054}]
set y $south
foreach name $regfiles {
    place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
    set y [expr {ceil(($y + $regfile_height + 2 * $macro_halo) / 0.048) * 0.048}]
}

foreach name [concat $srams $regfiles] {
    [$block findInst $name] setPlacementStatus FIRM
}
puts [format "floorplan: wheel pairs at x %.3f, y %.3f and x %.3f, y %.3f; wheel band %.2f um" $west $south \
    $east $north [expr {$north - $south - $sram_height}]]
