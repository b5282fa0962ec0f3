# Top floorplan
#
# Table A tiles on the west, table B on the east, mirrored so that every tile's ports face the
# center column next to the die's horizontal center line. The timer stands north in the center
# column, with the dispatch, stash, mover, hash and ingress logic south of it above the pin strip.
# Every signal pin of the block is on the south edge, below the center column.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {partition name} {rct_tile tile rct_timer timer} {
    set master [[ord::get_db] findMaster $partition]
    set ${name}_width [expr {[$master getWidth] / double($dbu)}]
    set ${name}_height [expr {[$master getHeight] / double($dbu)}]
}

# Partition pins lie on the M4 tracks (0.012 um plus multiples of 0.048 um) of their own outline.
# A copy that is mirrored top to bottom takes an origin 0.024 um off that grid, so that its pins
# land on the top's tracks again. Every origin also keeps the step of the vertical layers.
proc on_track {value {mirrored 0}} {
    set shift [expr {$mirrored ? 0.024 : 0.0}]
    expr {floor(($value - $shift) / 0.192) * 0.192 + $shift}
}
set west [on_track $edge_margin]
set east [on_track [expr {$die_width - $edge_margin - $tile_width}]]
set south [on_track $edge_margin]
set north [on_track [expr {$die_height - $edge_margin - $tile_height}] 1]
set places [dict create \
    u_tile_a0 [list $west $south R0] \
    u_tile_a1 [list $west $north MX] \
    u_tile_b0 [list $east $south MY] \
    u_tile_b1 [list $east $north R180] \
    u_timer [list [on_track [expr {($die_width - $timer_width) / 2}]] [on_track [expr {$die_height - $edge_margin - $timer_height}]] R0]]

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {rct_tile rct_timer}} continue
    set name [$inst getName]
    if {![dict exists $places $name]} { error "floorplan: no place for partition $name" }
    lassign [dict get $places $name] x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    dict unset places $name
}
if {[dict size $places]} { error "floorplan: partitions missing from the netlist: [dict keys $places]" }

# The tiles' ports face the center column, and their wires run up and down the strips beside the
# timer and the top logic to reach it. The placer keeps the top's logic out of these strips, from
# just below the lowest port of the south tiles to the timer's north edge, and out of the channels
# between the tiles. The blockages are soft, and repairs may still put buffers there. Without
# them global routing overflowed by 68,000 tracks in the channels beside the timer.
proc partition_box {name} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set tile_master [[ord::get_db] findMaster rct_tile]
set port_bottom [$tile_master getHeight]
foreach mterm [$tile_master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            set port_bottom [expr {min($port_bottom, [$shape yMin])}]
        }
    }
}
lassign [partition_box u_timer] timer_x1 timer_y1 timer_x2 timer_y2
lassign [partition_box u_tile_a0] a0_x1 a0_y1 a0_x2 a0_y2
lassign [partition_box u_tile_a1] a1_x1 a1_y1 a1_x2 a1_y2
lassign [partition_box u_tile_b0] b0_x1 b0_y1 b0_x2 b0_y2
lassign [partition_box u_tile_b1] b1_x1 b1_y1 b1_x2 b1_y2
set strip_bottom [expr {$a0_y1 + $port_bottom - 5 * $dbu}]
foreach channel [list \
    [list $a0_x2 $strip_bottom $timer_x1 $timer_y2] \
    [list $timer_x2 $strip_bottom $b0_x1 $timer_y2] \
    [list $a0_x1 $a0_y2 $a0_x2 $a1_y1] \
    [list $b0_x1 $b0_y2 $b0_x2 $b1_y1]] {
    set blockage [odb::dbBlockage_create $block {*}[lmap value $channel { expr {int($value)} }]]
    $blockage setSoft
}

# South-edge pin strip, west to east: completions, then the insert and lookup buses byte by byte
# with their handshakes in front, then tick, clock, reset and scan. The layers alternate, so each
# has a pin on every 0.384 um.
set bytes {}
for {set byte 0} {$byte < 16} {incr byte} {
    foreach {bus width} {ins_data 128 lkp_data 96} {
        if {8 * $byte >= $width} continue
        for {set bit [expr {8 * $byte}]} {$bit < 8 * $byte + 8} {incr bit} {
            lappend bytes "$bus\[$bit\]"
        }
    }
}
set strip [concat [port_bits {cpl_data cpl_valid cpl_ready ins_valid ins_ready lkp_valid lkp_ready}] $bytes \
    [port_bits {tick clk rst_n scan_en scan_in scan_out}]]
set step 0.192
set length [expr {[llength $strip] * $step}]
set start [expr {($die_width - $length) / 2}]
set end [place_edge_pins $strip south $start $step {M5 M7}]
if {[llength [unplaced_bits]]} { error "floorplan: ports without a place: [unplaced_bits]" }
puts [format "floorplan: %d pins from %.2f to %.2f um on the south edge" [llength $strip] $start $end]
