# Port registers' clock arrivals brought into one window on extracted wires
#
# Early groups get a buffer of their own on their net. Late groups get stronger cells on their way
# from the clock port, one cell at a time, because a new buffer on a net above them carried a wire
# that nothing could foresee before routing and made them later still.

source flow/common/port_registers.tcl

proc port_clock_pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc port_clock_arrival {iterm} {
    set pin [get_pins [port_clock_pin_name $iterm]]
    expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

proc port_clock_slew {iterm} {
    get_property [get_pins [port_clock_pin_name $iterm]] slew_max_rise
}

# Clock pins of the level's own port registers with their arrivals, earliest first
proc port_clock_arrivals {block} {
    set pins {}
    foreach inst [port_registers $block] {
        if {[[$inst getMaster] isBlock]} continue
        set iterm [port_register_clock_pin $inst]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lappend pins [list [port_clock_arrival $iterm] $iterm]
    }
    lsort -real -index 0 $pins
}

# The window of the given width that holds the most arrivals, nearest the mean among equals, and
# reaching up to floor at least
proc port_clock_best_window {pins width floor} {
    set arrivals [lmap item $pins { lindex $item 0 }]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set best_count -1
    set best_start [expr {$floor - $width}]
    set count [llength $arrivals]
    set j 0
    for {set i 0} {$i < $count} {incr i} {
        set start [lindex $arrivals $i]
        while {$j < $count && [lindex $arrivals $j] <= $start + $width} { incr j }
        if {$start + $width < $floor} continue
        set inside [expr {$j - $i}]
        set centre [expr {$start + $width / 2.0}]
        if {$inside > $best_count ||
            ($inside == $best_count && abs($centre - $mean) < abs($best_start + $width / 2.0 - $mean))} {
            set best_count $inside
            set best_start $start
        }
    }
    return [list $best_start [expr {$best_start + $width}] $best_count]
}

# Mean arrival and worst edge of a group of clock pins
proc port_clock_group_figures {iterms} {
    set sum 0.0
    set slew 0.0
    foreach iterm $iterms {
        set sum [expr {$sum + [port_clock_arrival $iterm]}]
        set slew [expr {max($slew, [port_clock_slew $iterm])}]
    }
    list [expr {$sum / [llength $iterms]}] $slew
}

proc port_clock_connect {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

# Moves one group of clock pins from its net to a new buffer on that net: the weakest that lands it
# just before the window's middle, or else the one nearest the middle. A buffer that comes out
# later once routed then still lands inside. Returns the nets whose wires change.
proc port_clock_delay_group {iterms target cells slew_limit} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set old [[lindex $iterms 0] getNet]
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    lassign [port_clock_group_figures $iterms] before
    set index 0
    while {[$block findInst port_clock_$index] ne "NULL" || [$block findNet port_clock_${index}_net] ne "NULL"} {
        incr index
    }
    set buffer [odb::dbInst_create $block [$db findMaster [lindex $cells 0]] port_clock_$index]
    set net [odb::dbNet_create $block port_clock_${index}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $old
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
    $buffer setPlacementStatus PLACED
    port_clock_connect $iterms $net
    set choices {}
    set choice {}
    foreach cell $cells {
        $buffer swapMaster [$db findMaster $cell]
        lassign [port_clock_group_figures $iterms] mean slew
        if {$slew > $slew_limit} continue
        lappend choices [list [expr {abs($mean - $target)}] $cell $mean]
        if {$choice eq "" && $mean >= $target - 2 * $::port_clock_guard && $mean <= $target + $::port_clock_guard} {
            set choice [lindex $choices end]
        }
    }
    if {$choice eq ""} { set choice [lindex [lsort -real -index 0 $choices] 0] }
    if {![llength $choice] || [lindex $choice 0] >= abs($before - $target)} {
        port_clock_connect $iterms $old
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        puts [format "eco: early group of %d on %s left at %.1f ps, no cell brings it nearer %.1f ps" \
            [llength $iterms] [$old getName] $before $target]
        return {}
    }
    lassign $choice gap cell mean
    $buffer swapMaster [$db findMaster $cell]
    lappend ::port_clock_added [list [$buffer getName] {*}[$buffer getLocation]]
    puts [format "eco: early group of %d on %s from %.1f to %.1f ps through %s (aim %.1f)" \
        [llength $iterms] [$old getName] $before $mean $cell $target]
    return [list [$old getName] [$net getName]]
}

# Sizes of a clock cell's kind that it may take, from its own up
proc port_clock_sizes {master cells} {
    if {[string match ICG* $master]} {
        set cells [lmap size {1 2 3 4 5} { format ICGx%d_ASAP7_75t_L $size }]
    }
    set index [lsearch -exact $cells $master]
    if {$index < 0} { return {} }
    return [lrange $cells $index end]
}

# The other port registers' clock pins with their arrivals
proc port_clock_others {all iterms} {
    set others {}
    foreach item $all {
        if {[lindex $item 1] ni $iterms} {
            lappend others [list [port_clock_arrival [lindex $item 1]] [lindex $item 1]]
        }
    }
    return $others
}

# No other port register leaves the window, or moves further out of it
proc port_clock_others_stay {others low high} {
    foreach item $others {
        lassign $item before iterm
        set now [port_clock_arrival $iterm]
        if {$now < min($low, $before) - 0.1 || $now > max($high, $before) + 0.1} { return 0 }
    }
    return 1
}

# Other cells above a late group, one at a time up the way from the clock port, until the group is
# inside the window: at each the weakest size that brings it in, or else the one that brings it
# nearest the middle; returns the nets whose wires change.
proc port_clock_speed_group {iterms all low high target cells slew_limit} {
    set db [ord::get_db]
    set net [[lindex $iterms 0] getNet]
    lassign [port_clock_group_figures $iterms] before
    set mean $before
    set changed {}
    set steps {}
    while {$mean > $high} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|ICG)} $master]} break
        set input [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
        set best [list [expr {abs($mean - $target)}] $master $mean]
        set others [port_clock_others $all $iterms]
        foreach cell [port_clock_sizes $master $::port_clock_sizes] {
            $inst swapMaster [$db findMaster $cell]
            lassign [port_clock_group_figures $iterms] trial slew
            if {$slew > $slew_limit || ![port_clock_others_stay $others $low $high]} continue
            if {$trial <= $high - $::port_clock_guard} {
                set best [list 0 $cell $trial]
                break
            }
            if {abs($trial - $target) < [lindex $best 0]} { set best [list [expr {abs($trial - $target)}] $cell $trial] }
        }
        lassign $best gap cell mean
        $inst swapMaster [$db findMaster $cell]
        if {$cell ne $master} {
            lappend steps "[$inst getName] $master -> $cell"
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ne "POWER" &&
                    [[$iterm getNet] getSigType] ne "GROUND"} {
                    lappend changed [[$iterm getNet] getName]
                }
            }
        }
        set net [$input getNet]
        if {$net eq "NULL"} break
    }
    # a group that stays late sets the window's upper end for the next round, whose early groups
    # then follow it
    if {$mean > $high} {
        set latest [tcl::mathfunc::max {*}[lmap iterm $iterms { port_clock_arrival $iterm }]]
        set ::port_clock_floor [expr {max($::port_clock_floor, $latest)}]
    }
    puts [format "eco: late group of %d on %s from %.1f to %.1f ps (aim %.1f): %s" [llength $iterms] \
        [[[lindex $iterms 0] getNet] getName] $before $mean $target [expr {[llength $steps] ? [join $steps {, }] : "no stronger cell helps"}]]
    return $changed
}

# the latest arrival of a late group that no stronger cell brought into the window
set port_clock_floor 0.0

# how far inside the window a group must land to count as in (ps)
set port_clock_guard 2.0

# how far the legalizer may move a new buffer from its group (um)
set port_clock_reach 10.0

# One round: returns the nets whose wires changed
proc balance_port_clocks {width cells slew_limit} {
    set block [ord::get_db_block]
    set pins [port_clock_arrivals $block]
    lassign [port_clock_best_window $pins $width $::port_clock_floor] low high inside
    set target [expr {($low + $high) / 2.0}]
    puts [format "eco: %d port registers from %.1f to %.1f ps, spread %.1f; %d within %.1f to %.1f ps" \
        [llength $pins] [lindex $pins 0 0] [lindex $pins end 0] [expr {[lindex $pins end 0] - [lindex $pins 0 0]}] \
        $inside $low $high]
    set groups [dict create]
    foreach item $pins {
        lassign $item arrival iterm
        if {$arrival < $low} {
            dict lappend groups [list early [[$iterm getNet] getName]] $iterm
        } elseif {$arrival > $high} {
            dict lappend groups [list late [[$iterm getNet] getName]] $iterm
        }
    }
    set changed {}
    dict for {key iterms} $groups {
        lassign $key side name
        if {$side eq "early"} {
            lappend changed {*}[port_clock_delay_group $iterms $target $cells $slew_limit]
        } else {
            lappend changed {*}[port_clock_speed_group $iterms $pins $low $high $target $cells $slew_limit]
        }
    }
    return [lsort -unique $changed]
}

proc report_port_clocks {} {
    set pins [port_clock_arrivals [ord::get_db_block]]
    puts [format "eco: %d port registers from %.1f ps (%s) to %.1f ps (%s), spread %.1f ps" [llength $pins] \
        [lindex $pins 0 0] [[[lindex $pins 0 1] getInst] getName] [lindex $pins end 0] \
        [[[lindex $pins end 1] getInst] getName] [expr {[lindex $pins end 0] - [lindex $pins 0 0]}]]
}

# New buffers that the legalizer moved far from their group leave again, and their group goes back
# to the net above; returns the nets whose wires change
proc port_clock_take_out_moved {block} {
    set reach [expr {$::port_clock_reach * [$block getDbUnitsPerMicron]}]
    set changed {}
    foreach item $::port_clock_added {
        lassign $item name x y
        set buffer [$block findInst $name]
        lassign [$buffer getLocation] now_x now_y
        set moved [expr {abs($now_x - $x) + abs($now_y - $y)}]
        if {$moved <= $reach} continue
        set input [[$buffer findITerm A] getNet]
        set output [[$buffer findITerm Y] getNet]
        set sinks {}
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] ne $buffer} { lappend sinks $iterm }
        }
        port_clock_connect $sinks $input
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        puts [format "eco: %s taken out again, the legalizer moved it %.1f um from its group" $name \
            [expr {$moved / double([$block getDbUnitsPerMicron])}]]
        lappend changed [$input getName]
    }
    return $changed
}

# Rounds of the balance, each routed and extracted; returns whether any round changed the layout
proc balance_port_clock_rounds {rounds routing} {
    set block [ord::get_db_block]
    set edited 0
    for {set pass 0} {$pass < $rounds} {incr pass} {
        global_route -start_incremental
        set ::port_clock_added {}
        set nets [balance_port_clocks $::port_clock_window $::port_clock_cells $::port_clock_slew]
        foreach name $nets {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        detailed_placement
        port_clock_take_out_moved $block
        global_route -end_incremental
        if {![llength $nets]} break
        set edited 1
        detailed_route {*}$routing
        extract_for_timing
    }
    report_port_clocks
    return $edited
}
