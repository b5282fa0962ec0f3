# Clock gates whose registers arrive late climb the clock tree

# Register clock pins below a net, through buffers but not through clock gates
proc register_clock_pins {net} {
    set pins {}
    set level [list $net]
    set visited {}
    while {[llength $level]} {
        set next {}
        foreach net $level {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(SDF|DFF)} $master]} {
                    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
                } elseif {[regexp {^BUF} $master] && ![dict exists $visited [$inst getName]]} {
                    dict set visited [$inst getName] 1
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL"} { lappend next $output }
                }
            }
        }
        set level $next
    }
    return $pins
}

proc iterm_arrival {iterm} {
    get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise
}

proc mean_arrival {pins} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set arrival [get_property [get_pins $pin] arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} continue
        set sum [expr {$sum + $arrival}]
        incr count
    }
    return [expr {$count ? $sum / $count : ""}]
}

# Where a gate's registers arrive more than margin ps after the mean of all registers, the gate's
# clock input moves up the buffers above it to the net that brings its registers nearest the mean.
# Returns the nets that gained or lost a gate.
proc climb_late_gates {clock_net margin} {
    set block [ord::get_db_block]
    set registers [register_clock_pins $clock_net]
    set gates {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated eq "NULL"} continue
        lappend gates $inst
        lappend registers {*}[register_clock_pins $gated]
    }
    set mean [mean_arrival $registers]
    set changed {}
    foreach gate $gates {
        set late [mean_arrival [register_clock_pins [[$gate findITerm GCLK] getNet]]]
        if {$late eq "" || $late - $mean <= $margin} continue
        set clock_pin [$gate findITerm CLK]
        set net [$clock_pin getNet]
        set here [iterm_arrival $clock_pin]
        set best $net
        set best_gap [expr {abs($late - $mean)}]
        while 1 {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            if {![regexp {^BUF} [[$inst getMaster] getName]]} break
            set input [$inst findITerm A]
            set gap [expr {abs($late - ($here - [iterm_arrival $input]) - $mean)}]
            set net [$input getNet]
            if {$gap < $best_gap} {
                set best $net
                set best_gap $gap
            }
        }
        if {$best eq [$clock_pin getNet]} continue
        lappend changed [[$clock_pin getNet] getName] [$best getName]
        $clock_pin disconnect
        $clock_pin connect $best
    }
    puts [format "clock: %d of %d clock gates moved up the tree, registers' mean arrival %.1f ps" \
        [expr {[llength $changed] / 2}] [llength $gates] $mean]
    return [lsort -unique $changed]
}

# Partitions' clock pins
# A partition's registers see the clock at its pin's arrival plus its own mean insertion delay
# (written with its views). Where that falls more than lag ps before the mean of the level's own
# registers, buffers go in at the pin, one at a time, until it does not. Returns the buffers added.
proc delay_partition_clocks {lag buffer} {
    global macro_views
    set block [ord::get_db_block]
    set db [ord::get_db]
    set insertion {}
    foreach {lef lib} $macro_views {
        set partition [file rootname [file tail $lef]]
        set file [open [file dirname $lef]/${partition}_budgets.txt]
        foreach line [split [read $file] \n] {
            if {[lindex $line 0] eq "clock"} { dict set insertion $partition [lindex $line 1] }
        }
        close $file
        if {![dict exists $insertion $partition]} { error "delay_partition_clocks: no clock line for $partition" }
    }
    estimate_parasitics -placement
    set registers [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "is_register_clock == 1"]
    set mean [mean_arrival [lmap pin $registers { get_full_name $pin }]]
    set added {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $insertion $master]} continue
        set pin [$inst findITerm clk]
        set count 0
        while 1 {
            set arrival [expr {[iterm_arrival $pin] + [dict get $insertion $master]}]
            if {$mean - $arrival <= $lag || $count >= 12} break
            set net [$pin getNet]
            set delay [odb::dbInst_create $block [$db findMaster $buffer] clkdelay_[$inst getName]_$count]
            set out [odb::dbNet_create $block clkdelay_[$inst getName]_${count}_net]
            $out setSigType CLOCK
            $pin disconnect
            [$delay findITerm A] connect $net
            [$delay findITerm Y] connect $out
            $pin connect $out
            set box [$pin getBBox]
            $delay setLocation [$box xMin] [expr {[$box yMin] - 5 * [$block getDbUnitsPerMicron]}]
            $delay setPlacementStatus PLACED
            lappend added [$delay getName]
            incr count
            estimate_parasitics -placement
        }
        puts [format "clock: %s registers at %.1f ps against the mean of %.1f after %d buffers at its pin" \
            [$inst getName] $arrival $mean $count]
    }
    return $added
}

# Common delay at the clock root
# Each cell named goes in between the clock port and all that the port drives, beside the port, so
# every register, clock gate and SRAM of the level sees the clock that much later, and paths inside
# the level keep their skew. Returns the cells added.
proc delay_clock_root {clock_port cells} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set bterm [$block findBTerm $clock_port]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set added {}
    foreach master $cells {
        set net [$bterm getNet]
        set name clkroot_delay_[llength $added]
        set cell [odb::dbInst_create $block [$db findMaster $master] $name]
        set out [odb::dbNet_create $block ${name}_net]
        $out setSigType CLOCK
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $out
        }
        [$cell findITerm A] connect $net
        [$cell findITerm Y] connect $out
        $cell setLocation [$box xMin] [$box yMin]
        $cell setPlacementStatus PLACED
        lappend added $name
    }
    return $added
}
