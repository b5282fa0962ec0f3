# Timer floorplan, in the center column north of the top logic
#
# The four wheel SRAMs stand in a row along the north edge in two facing pairs, clear of the east
# edge so that table B's ports keep their way in. The completion queue's register files face each
# other in the south-west corner, next to table A's ports and above the merged stream's pins,
# which lead to the top's output stage by the completion pins of the block. The north tiles'
# interfaces enter on the west (table A) and east (table B) edges at their south ends, beside the
# tiles' own ports, and the south tiles' at the two ends of the south edge.

set block [ord::get_db_block]

proc instances_of {master} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend names [$inst getName] }
    }
    return [lsort -dictionary $names]
}

# wheel SRAMs W0 to W3, west to east
set srams [instances_of fakeram_256x128]
if {[llength $srams] != 4} { error "floorplan: expected 4 SRAMs, found [llength $srams]" }
set sram_width 16.72
set sram_height 84.0
set row [expr {4 * $sram_width + 2 * $sram_channel}]
set x [expr {round(($die_width - $core_margin - $row_east_gap - $row) / 0.054) * 0.054}]
# Macro pins lie on M4 tracks only when the origin is a whole number of M4 pitches (0.048 um) above
# the die's edge.
set y [expr {floor(($die_height - $core_margin - $sram_height) / 0.048) * 0.048}]
foreach {left right} $srams {
    place_macro -macro_name $left -location [list $x $y] -orientation MY -exact
    set x [expr {$x + $sram_width + $sram_channel}]
    place_macro -macro_name $right -location [list $x $y] -orientation R0 -exact
    set x [expr {$x + $sram_width}]
}

# completion queue, bits [63:0] west and [127:64] east
set regfiles [instances_of fakeregfile_64x64]
if {[llength $regfiles] != 2} { error "floorplan: expected 2 register files, found [llength $regfiles]" }
set regfile_width 8.36
lassign $regfile_origin x y
set y [expr {ceil($y / 0.048) * 0.048}]
place_macro -macro_name [lindex $regfiles 0] -location [list $x $y] -orientation MY -exact
place_macro -macro_name [lindex $regfiles 1] -location [list [expr {$x + $regfile_width + $sram_channel}] $y] -orientation R0 -exact

foreach name [concat $srams $regfiles] {
    [$block findInst $name] setPlacementStatus FIRM
}

# Tile ports. Each bus is packed with tile i in slice i, so a tile's bits are a quarter of each
# bus. The north tiles (1 and 3) enter on the west and east edges, and the south tiles (0 and 2) on
# the south edge at its two ends, so that the wires of a south tile run through the top logic and
# leave the strips beside the timer to the north tiles. Edge pins start 8 um from the corners,
# clear of the tiles' corners there.
proc tile_bits {index} {
    set bits {}
    foreach bus {tile_completion_valid tile_completion_ready tile_completion_data
                 arm_valid arm_ready arm_slot arm_generation arm_deadline arm_swap arm_stash
                 expire_valid expire_ready expire_slot expire_generation} {
        set all [port_bits $bus]
        set width [expr {[llength $all] / 4}]
        lappend bits {*}[lrange $all [expr {$index * $width}] [expr {($index + 1) * $width - 1}]]
    }
    return $bits
}
set start 8.0
place_edge_pins [tile_bits 1] west $start 0.096 {M4 M6}
place_edge_pins [tile_bits 3] east $start 0.096 {M4 M6}

# South edge, west to east: tile 0, then the top's ports (merged completions first, toward the
# output stage, then the top's own completions, previous deadlines, tick count, clock, reset and
# scan), then tile 2. They stay on M5, since the top's router found no way into pins of M3 under
# the view's blockages.
set west_end [place_edge_pins [tile_bits 0] south $start 0.096 {M5}]
set to_top [port_bits {completion_valid completion_ready completion_data top_completion_valid top_completion_ready
    top_completion_data old_deadline_valid old_deadline_stash old_deadline tick_count init_done scan_behind
    clk rst_n scan_en scan_in scan_out}]
set end [place_edge_pins $to_top south [expr {$west_end + 4.0}] 0.144 {M5}]
place_edge_pins [tile_bits 2] south [expr {$die_width - $start}] -0.096 {M5}
if {[llength [unplaced_bits]]} { error "floorplan: ports without a place: [unplaced_bits]" }
puts [format "floorplan: top ports from %.2f to %.2f um on the south edge" [expr {$west_end + 4.0}] $end]
