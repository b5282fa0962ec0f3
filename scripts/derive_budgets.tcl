# Port budgets of every partition group, derived from the latest layouts (make derive-budgets)

source scripts/top_wires.tcl

set flat $::env(CHECK_FLAT)
set ports $::env(DERIVE_PORTS)
set levels {rct_tile rct_timer}
set round 5.0

proc read_lines {path} {
    if {![file exists $path]} { error "derive_budgets: $path is missing" }
    set file [open $path]
    set lines [split [string trim [read $file]] \n]
    close $file
    return $lines
}

# flat timing at SS: clock, instance clock arrivals, pin times, and each partition's groups
set edges {}
foreach line [read_lines $flat/func_SS/edges.txt] {
    switch -- [lindex $line 0] {
        instance { dict set edges instance [lindex $line 1] [lrange $line 2 4] }
        pin { dict set edges pin [lindex $line 1] [lindex $line 2] [lrange $line 3 7] }
    }
}
set hold_edges {}
foreach line [read_lines $flat/func_FF/edges.txt] {
    switch -- [lindex $line 0] {
        instance { dict set hold_edges instance [lindex $line 1] [lrange $line 2 4] }
        pin { dict set hold_edges pin [lindex $line 1] [lindex $line 2] [lrange $line 3 7] }
    }
}
foreach level $levels {
    foreach line [read_lines $flat/func_SS/budgets_$level.txt] {
        switch -- [lindex $line 0] {
            clock { lassign [lrange $line 1 3] period($level) setup($level) hold($level) }
            port { dict set budgets $level [lindex $line 1] [lrange $line 2 5] }
        }
    }
    foreach corner {SS FF} {
        foreach line [read_lines $ports/$level.func_$corner.txt] {
            if {[lindex $line 0] eq "port"} { dict set own $level $corner [lindex $line 1] [lrange $line 2 4] }
        }
    }
}
read_top $::env(CHECK_DEF) $levels

proc round_to {value direction} {
    set steps [expr {$value / $::round}]
    set steps [expr {$direction eq "up" ? ceil($steps) : ($direction eq "down" ? floor($steps) : round($steps))}]
    expr {int($steps * $::round)}
}

puts [format "%-9s %-12s %-4s %-10s %-28s %-62s %8s %8s %-28s %8s %8s %8s %8s %8s %8s" \
    level group dir instance "pin (top side)" "far end on the top" "wire um" "top ps" "pin (partition)" \
    "part ps" "gap ps" "path ps" budget "top mgn" "part mgn"]
# Inputs first, since an output into the other partition is held to that partition's new input
# budget less the top's wire between the two pins.
set groups {}
foreach level $levels {
    dict for {pin budget} [dict get $budgets $level] {
        dict lappend groups [list [lindex $budget 0] $level [lindex $budget 1]] $pin
    }
}
set derived {}
foreach key [lsort -index 0 [dict keys $groups]] {
    set pins [dict get $groups $key]
    lassign $key direction level name
    set group [list $direction $name]
    set usable [expr {$period($level) - $setup($level)}]
    lassign [dict get $budgets $level [lindex $pins 0]] - - high low
    set top {}
    set part {}
    set path {}
    set hold_top {}
    set hold_part {}
    dict for {instance clocks} [dict get $edges instance] {
        if {[lindex $clocks 0] ne $level} continue
        set late [lindex $clocks 1]
        set early [lindex [dict get $hold_edges instance $instance] 2]
        foreach pin $pins {
            if {![dict exists $edges pin $instance $pin]} continue
            lassign [dict get $edges pin $instance $pin] - arrival required
            if {$arrival eq "-"} continue
            if {$direction eq "in"} {
                set need [expr {$arrival - $late}]
            } else {
                set need [expr {$late + $usable - $required}]
                set into {}
                foreach sink [sinks_of [[[$block findInst $instance] findITerm $pin] getNet] NULL] {
                    lassign [split [lindex $sink 0] /] receiver receiver_pin
                    if {![dict exists $edges pin $receiver $receiver_pin]} continue
                    lassign [dict get $edges instance $receiver] receiver_level receiver_late
                    if {![dict exists $derived $receiver_level $receiver_pin]} continue
                    set wire [expr {[lindex [dict get $edges pin $receiver $receiver_pin] 1] - $arrival}]
                    set receiver_budget [dict get $derived $receiver_level $receiver_pin]
                    lappend into [expr {$usable - ($receiver_late - $late + $receiver_budget - $wire)}]
                }
                if {[llength $into]} { set need [tcl::mathfunc::max {*}$into] }
                set allowed [expr {$usable - ($arrival - $late)}]
                if {$part eq "" || $allowed < [lindex $part 0]} { set part [list $allowed "$instance $pin flat"] }
            }
            if {$top eq "" || $need > [lindex $top 0]} { set top [list $need $instance $pin] }
            set slack [expr {$required - $arrival}]
            if {$path eq "" || $slack < [lindex $path 0]} { set path [list $slack $instance $pin] }
            lassign [dict get $hold_edges pin $instance $pin] - - - arrival_min
            if {$direction eq "in" && $arrival_min ne "-"} {
                set margin [expr {$arrival_min - $early}]
                if {$hold_top eq "" || $margin < [lindex $hold_top 0]} { set hold_top [list $margin $instance $pin] }
            }
        }
    }
    set own_setup {}
    set own_hold {}
    set untimed {}
    foreach pin $pins {
        lassign [dict get $own $level SS $pin] - slack
        if {$slack eq "-"} { lappend untimed $pin }
        if {$slack ne "-"} {
            set allowed [expr {$high + $slack}]
            if {$part eq "" || $allowed < [lindex $part 0]} { set part [list $allowed $pin] }
            if {$own_setup eq "" || $slack < [lindex $own_setup 0]} { set own_setup [list $slack $pin] }
        }
        lassign [dict get $own $level FF $pin] - - slack
        if {$slack ne "-"} {
            if {$own_hold eq "" || $slack < [lindex $own_hold 0]} { set own_hold [list $slack $pin] }
            set least [expr {$low - $slack}]
            if {$direction eq "in" && ($hold_part eq "" || $least > [lindex $hold_part 0])} { set hold_part [list $least $pin] }
        }
    }
    if {[llength $untimed]} {
        puts "FAIL  $level $name: [llength $untimed] ports untimed alone at SS ([lrange $untimed 0 4])"
    }
    if {$top eq "" || $part eq ""} {
        puts "FAIL  $level $group: no timed path on one side"
        continue
    }
    # Each side keeps half the gap. Where there is none, the side that check-budgets judges (the
    # top at an input, the partition at an output) keeps its measured figure.
    set gap [expr {[lindex $part 0] - [lindex $top 0]}]
    if {$gap >= 0} {
        set budget [round_to [expr {[lindex $top 0] + $gap / 2}] near]
    } elseif {$direction eq "in"} {
        set budget [round_to [lindex $top 0] up]
    } else {
        set budget [round_to [lindex $part 0] down]
    }
    if {$direction eq "in"} {
        foreach pin $pins { dict set derived $level $pin $budget }
    }

    # the top's wire at the worst instance, from the register or pin at its far end
    lassign $top need instance pin
    set wire [far_end [[$block findInst $instance] findITerm $pin]]
    if {$wire eq ""} { set wire {0 -} }
    lassign $wire distance end
    puts [format "%-9s %-12s %-4s %-10s %-28s %-62s %8.1f %8.1f %-28s %8.1f %8.1f %8.1f %8d %+8.1f %+8.1f" \
        $level $name $direction $instance $pin $end $distance $need [lindex $part 1] [lindex $part 0] $gap \
        [lindex $path 0] $budget [expr {$budget - $need}] [expr {[lindex $part 0] - $budget}]]
    # the longest of the group's wires over every instance, and the top's side on it
    set longest {}
    dict for {instance clocks} [dict get $edges instance] {
        if {[lindex $clocks 0] ne $level} continue
        set inst [$block findInst $instance]
        foreach pin $pins {
            set far [far_end [$inst findITerm $pin]]
            if {$far ne "" && ($longest eq "" || [lindex $far 0] > [lindex $longest 0])} {
                set longest [list {*}$far $instance $pin]
            }
        }
    }
    if {$longest ne ""} {
        lassign $longest distance end instance pin
        lassign [dict get $edges instance $instance] - late
        lassign [dict get $edges pin $instance $pin] - arrival required
        set figure [expr {$direction eq "in" ? $arrival - $late : $late + $usable - $required}]
        puts [format "%-9s %-12s longest wire %.1f um, %s %s from %s: top side %.1f ps, %+.1f ps inside the budget" \
            $level $name $distance $instance $pin $end $figure [expr {$budget - $figure}]]
    }
    puts [format "%-9s %-12s alone with the budgets read: setup at SS %+.1f ps (%s), hold at FF %+.1f ps (%s)" \
        $level $name {*}$own_setup {*}$own_hold]
    if {$direction eq "in"} {
        puts [format "%-9s %-12s hold at FF: min delay %s ps, top side arrives from %.1f ps (%s), partition needs %.1f ps (%s)" \
            $level $name $low [lindex $hold_top 0] [lrange $hold_top 1 2] [lindex $hold_part 0] [lindex $hold_part 1]]
    }
}
puts "derive_budgets: done"
