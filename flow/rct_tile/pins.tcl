# Tile ports, all on the south edge
#
# West to east: the top logic's ports, then clock, reset and scan, then the timer's, which face the
# timer in every copy (R0 on its west, MY on its east). The ports take every other M5 track clear
# of the M5 straps, because the top brings a copy in MY onto its tracks by the origin alone.

set to_top [port_bits {probe_valid probe_ready probe_bucket probe_key probe_tag probe_id
    result_valid result_hit result_id
    update_valid update_ready update_op update_bucket update_key update_context update_deadline
    update_hint_valid update_hint_slot update_hint_key update_hint_generation update_inject update_tag update_stash
    reply_valid reply_tag reply_kind reply_duplicate reply_free reply_slot reply_key reply_generation reply_context
    event_removed event_corrected event_uncorrectable ecc_flip_mask init_done}]
set boundary [port_bits {clk rst_n scan_en scan_in scan_out}]
set to_timer [port_bits {completion_valid completion_ready completion_data
    arm_valid arm_ready arm_slot arm_generation arm_deadline arm_swap arm_stash
    expire_valid expire_ready expire_slot expire_generation}]
set bits [concat $to_top $boundary $to_timer]
if {[llength [unplaced_bits]] != [llength $bits]} {
    error "floorplan: ports outside the pin groups: [lmap bit [unplaced_bits] { if {$bit in $bits} continue; set bit }]"
}

set tracks [edge_tracks M5 2 $core_margin [expr {$die_width - $core_margin}]]
set span [centered $tracks [llength $bits]]
place_pins_on_tracks $bits south M5 $span
puts [format "floorplan: %d ports from %.3f to %.3f um on the south edge" [llength $bits] [lindex $span 0] [lindex $span end]]
