# Tile floorplan, drawn as u_tile_a0 sees it (R0, south-west of the die)
#
# The eight SRAMs stand in a row along the south edge, the outer edge of every placed copy. Each
# facing pair (MY, R0) turns its pins into one channel. The bank logic sits between the row and
# the ports, which cluster at the north end of the east edge, next to the die's center line.

set block [ord::get_db_block]

# SRAMs by bank, slot pair (S0, S1) before context pair (C0, C1), bank 0 west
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

# The SRAM's pins lie on M4 tracks only when its origin is a whole number of M4 pitches (0.048 um)
# above the die's edge.
set sram_width 16.72
set x $core_margin
set y [expr {ceil($core_margin / 0.048) * 0.048}]
foreach {left right} $srams {
    place_macro -macro_name $left -location [list $x $y] -orientation MY -exact
    set x [expr {$x + $sram_width + $sram_channel}]
    place_macro -macro_name $right -location [list $x $y] -orientation R0 -exact
    set x [expr {$x + $sram_width}]
}
foreach name $srams {
    [$block findInst $name] setPlacementStatus FIRM
}

# Ports on the east edge from the north end down: clock, reset and scan first, nearest the block's
# pins in every copy, then the top logic, then the timer. They stay on M4, on every other track,
# because a mirrored copy can be brought onto the top's tracks of one horizontal layer only. They
# start 8 um from the corner, since the top's router could not reach pins closer to the corner
# where the two tiles of a table, the timer and the top logic meet.
set north [expr {$die_height - 8.0}]
set to_top [port_bits {probe_valid probe_ready probe_bucket probe_key probe_tag probe_id
    result_valid result_hit result_id
    update_valid update_ready update_op update_bucket update_key update_context update_deadline
    update_hint_valid update_hint_slot update_hint_key update_hint_generation update_inject update_tag update_stash
    reply_valid reply_tag reply_kind reply_duplicate reply_free reply_slot reply_key reply_generation reply_context
    event_removed event_corrected event_uncorrectable ecc_flip_mask init_done}]
set to_timer [port_bits {completion_valid completion_ready completion_data
    arm_valid arm_ready arm_slot arm_generation arm_deadline arm_swap arm_stash
    expire_valid expire_ready expire_slot expire_generation}]
set boundary [port_bits {clk rst_n scan_en scan_in scan_out}]
set south [place_edge_pins [concat $boundary $to_top $to_timer] east $north -0.096 {M4}]
if {[llength [unplaced_bits]]} { error "floorplan: ports without a place: [unplaced_bits]" }
puts [format "floorplan: ports from %.2f down to %.2f um on the east edge" $north $south]
