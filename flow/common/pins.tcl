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
