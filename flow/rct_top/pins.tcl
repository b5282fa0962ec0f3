# Block pins, all on the south edge below the middle of the die
#
# West to east: completions, then the insert and lookup buses byte by byte with their handshakes
# in front, then tick, clock, reset and scan. The layers alternate, so each has a pin on every
# 0.384 um.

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
