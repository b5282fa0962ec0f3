# Top floorplan
#
# The five partitions stand in one row along the north edge, west to east u_tile_a0, u_tile_a1,
# u_timer, u_tile_b0 and u_tile_b1, every one with its ports on its south edge. Table A's tiles are
# drawn as hardened (R0) and table B's mirrored (MY), so every tile's timer ports face the timer.
# The top's own logic fills the strip along the south edge, between the partitions' ports and the
# block's pins in the middle of the south edge.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Partition pins lie on the M5 tracks (0.012 um plus multiples of 0.048 um) of their own outline,
# and the tile is an odd number of half pitches wide, so every origin on the 0.048 um grid keeps
# the pins of a copy in R0 or MY on the top's tracks.
proc on_grid {value} {
    expr {ceil($value / 0.048 - 1e-6) * 0.048}
}
set row {u_tile_a0 R0 u_tile_a1 R0 u_timer R0 u_tile_b0 MY u_tile_b1 MY}
set partitions [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in {rct_tile rct_timer}} { dict set partitions [$inst getName] $inst }
}
foreach {name orientation} $row {
    if {![dict exists $partitions $name]} { error "floorplan: partition $name missing from the netlist" }
}
if {[dict size $partitions] != [llength $row] / 2} { error "floorplan: partitions outside the row: [dict keys $partitions]" }

set x [on_grid $edge_margin]
set bottom {}
foreach {name orientation} $row {
    set master [[dict get $partitions $name] getMaster]
    set y [expr {floor(($die_height - $edge_margin) * $dbu - [$master getHeight]) / $dbu}]
    set y [expr {floor($y / 0.048) * 0.048}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [dict get $partitions $name] setPlacementStatus FIRM
    lappend bottom $y
    set x [on_grid [expr {$x + [$master getWidth] / double($dbu) + $partition_channel}]]
}

# The channels between the columns are plain: no cell of the top goes there.
set boxes [lmap {name orientation} $row { [dict get $partitions $name] getBBox }]
for {set i 1} {$i < [llength $boxes]} {incr i} {
    set west [lindex $boxes [expr {$i - 1}]]
    set east [lindex $boxes $i]
    odb::dbBlockage_create $block [$west xMax] [expr {min([$west yMin], [$east yMin])}] [$east xMin] [[$block getDieArea] yMax]
}
puts [format "floorplan: partitions from y %.3f um, east end at %.3f um" [tcl::mathfunc::min {*}$bottom] \
    [expr {[[lindex $boxes end] xMax] / double($dbu)}]]
