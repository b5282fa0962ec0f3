# Pin placement by interface

# Port bits that match the patterns, in pattern order, each bus from bit 0 up
proc port_bits {patterns} {
    set bits {}
    foreach pattern $patterns {
        set found {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {[$bterm getSigType] ne "SIGNAL" || [lsearch -exact $bits $name] >= 0} continue
            regsub {\[\d+\]$} $name {} bus
            if {[string match $pattern $bus]} {
                lappend found $name
            }
        }
        lappend bits {*}[lsort -dictionary $found]
    }
    return $bits
}

# Every signal port that no earlier call placed
proc unplaced_bits {} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL"} continue
        if {[llength [$bterm getBPins]] == 0} { lappend bits [$bterm getName] }
    }
    return $bits
}

# Places bits along one die edge from start (um along the edge) in steps, alternating the two layers.
# The sign of step gives the direction, and each pin lands on the nearest free track of its layer.
proc place_edge_pins {bits edge start step layers} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set x_max [expr {[$die xMax] / double($dbu)}]
    set y_max [expr {[$die yMax] / double($dbu)}]
    set position $start
    set count 0
    foreach bit $bits {
        set layer [lindex $layers [expr {$count % [llength $layers]}]]
        switch $edge {
            west  { set location [list 0 $position] }
            east  { set location [list $x_max $position] }
            south { set location [list $position 0] }
            north { set location [list $position $y_max] }
        }
        place_pin -pin_name $bit -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
        incr count
    }
    return $position
}

# Positions (um) of every stride-th track of a vertical layer between x1 and x2, leaving out the
# tracks within one pitch of the layer's supply straps, so that no pin wire starts beside a strap
proc edge_tracks {layer_name stride x1 x2} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [[$block findTrackGrid $layer] getGridX]
    set pitch [expr {[lindex $grid 1] - [lindex $grid 0]}]
    set half_width [expr {[$layer getWidth] / 2}]
    set straps {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                lappend straps [list [expr {[$box xMin] - $pitch}] [expr {[$box xMax] + $pitch}]]
            }
        }
    }
    set tracks {}
    set index 0
    foreach x $grid {
        if {$x < $x1 * $dbu || $x > $x2 * $dbu} continue
        if {[incr index] % $stride} continue
        set clear 1
        foreach strap $straps {
            lassign $strap low high
            if {$x + $half_width > $low && $x - $half_width < $high} { set clear 0; break }
        }
        if {$clear} { lappend tracks [expr {$x / double($dbu)}] }
    }
    return $tracks
}

# The middle count positions of a list
proc centered {positions count} {
    set spare [expr {[llength $positions] - $count}]
    if {$spare < 0} { error "pins: $count pins for [llength $positions] free tracks" }
    set first [expr {$spare / 2}]
    lrange $positions $first [expr {$first + $count - 1}]
}

# Places bits in order on the given positions (um) along the south or north edge
proc place_pins_on_tracks {bits edge layer positions} {
    set y [expr {$edge eq "south" ? 0 : [[[ord::get_db_block] getDieArea] yMax] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    foreach bit $bits x $positions {
        if {$bit eq ""} break
        place_pin -pin_name $bit -layer $layer -location [list $x $y] -force_to_die_boundary
    }
}
