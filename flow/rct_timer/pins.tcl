# Timer ports, all on the south edge
#
# Each tile bus is packed with tile i in slice i, so a tile's bits are a quarter of each bus. West
# to east: u_tile_a1, u_tile_a0, the top's ports (merged completions first, then the top's own
# completions, old deadlines, tick count, clock, reset and scan), u_tile_b1 and u_tile_b0, so that
# each tile's wires run to it under the nearer ones without crossing them.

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
set to_top [port_bits {completion_valid completion_ready completion_data top_completion_valid top_completion_ready
    top_completion_data old_deadline_valid old_deadline_stash old_deadline tick_count init_done scan_behind
    clk rst_n scan_en scan_in scan_out}]
set bits [concat [tile_bits 1] [tile_bits 0] $to_top [tile_bits 3] [tile_bits 2]]
if {[llength [unplaced_bits]] != [llength $bits]} {
    error "floorplan: ports outside the pin groups: [lmap bit [unplaced_bits] { if {$bit in $bits} continue; set bit }]"
}

set tracks [edge_tracks M5 1 $core_margin [expr {$die_width - $core_margin}]]
set span [centered $tracks [llength $bits]]
place_pins_on_tracks $bits south M5 $span
puts [format "floorplan: %d ports from %.3f to %.3f um on the south edge, %d free tracks" [llength $bits] \
    [lindex $span 0] [lindex $span end] [llength $tracks]]
