# Holds every placed partition instance to its port budgets, on the flat timing of the assembly.
# openroad -exit -no_init scripts/check_budgets.tcl, with CHECK_DEF (the top's layout) and
# CHECK_FLAT (the flat timing runs) set.
#
# Each budget splits a path at the partition pin. The pin's arrival against the budget is the
# margin of the sending side, and its required time against the budget that of the receiving
# side, so the two add up to the flat slack through the pin. The sender and the whole path are
# judged. The receiver's figure is shown only: it charges the receiving level with the whole
# early-to-late spread of its clock, where the level's own sign-off credits the part that its
# launch and capture registers share.

set flat $::env(CHECK_FLAT)
set setup_corner SS
set hold_corner FF
source scripts/judge.tcl
source scripts/top_wires.tcl

set levels {}
foreach file [glob -nocomplain $flat/func_$setup_corner/budgets_*.txt] {
    lappend levels [string range [file rootname [file tail $file]] 8 end]
}
if {![llength $levels]} { error "check_budgets: no partition budgets in $flat/func_$setup_corner" }
read_top $::env(CHECK_DEF) $levels

# budgets and flat figures of one run: clock, port budgets, instance clock arrivals, pin times
proc read_run {mode corner} {
    global flat levels
    if {![file exists $flat/${mode}_$corner/summary.txt]} { error "check_budgets: flat run ${mode}_$corner did not finish" }
    set run [dict create]
    foreach level $levels {
        set file [open $flat/${mode}_$corner/budgets_$level.txt]
        foreach line [split [read $file] \n] {
            switch -- [lindex $line 0] {
                clock { dict set run clock $level [lrange $line 1 3] }
                port { dict set run port $level [lindex $line 1] [lrange $line 2 5] }
            }
        }
        close $file
    }
    set file [open $flat/${mode}_$corner/edges.txt]
    foreach line [split [read $file] \n] {
        switch -- [lindex $line 0] {
            instance { dict set run arrival [lindex $line 1] [lrange $line 3 4] }
            pin { dict set run pin [lindex $line 1] [lindex $line 2] [lrange $line 3 7] }
        }
    }
    close $file
    return $run
}
foreach mode {func shift} {
    foreach corner [list $setup_corner $hold_corner] {
        set runs($mode,$corner) [read_run $mode $corner]
    }
}

# Margins of one pin, sending side first: setup from the latest arrival, hold from the earliest
proc margins {run level instance pin check} {
    lassign [dict get $run clock $level] period setup hold
    if {![dict exists $run pin $instance $pin]} { return {} }
    lassign [dict get $run port $level $pin] direction group high low
    lassign [dict get $run arrival $instance] late early
    lassign [dict get $run pin $instance $pin] - arrival_max required_max arrival_min required_min
    if {$check eq "setup"} {
        if {$arrival_max eq "-"} { return {} }
        if {$direction eq "in"} {
            set budget [expr {$late + $high}]
            return [list [expr {$budget - $arrival_max}] [expr {$required_max - $budget}]]
        }
        set budget [expr {$late + $period - $setup - $high}]
        return [list [expr {$budget - $arrival_max}] [expr {$required_max - $budget}]]
    }
    if {$arrival_min eq "-"} { return {} }
    if {$direction eq "in"} {
        set budget [expr {$early + $low}]
        return [list [expr {$arrival_min - $budget}] [expr {$budget - $required_min}]]
    }
    set budget [expr {$early + $hold - $low}]
    return [list [expr {$arrival_min - $budget}] [expr {$budget - $required_min}]]
}

# every placed instance of every partition, and every port group of its functional constraints,
# judged in both modes; inputs that only the shift mode times (scan_en, which the functional
# constraints hold) are judged in shift mode, by their group there
set orientations {R0 R0 MX MX MY MY R180 R180 R90 R90 R270 R270 MXR90 MXR90 MYR90 MYR90}
set instances 0
foreach inst [$block getInsts] {
    set level [[$inst getMaster] getName]
    if {$level ni $levels} continue
    incr instances
    set instance [$inst getName]
    set groups {}
    set modes {}
    set budgets [dict get $runs(func,$setup_corner) port $level]
    dict for {pin budget} $budgets {
        set group [lrange $budget 0 1]
        dict lappend groups $group $pin
        dict set modes $group {func shift}
    }
    dict for {pin budget} [dict get $runs(shift,$setup_corner) port $level] {
        if {[dict exists $budgets $pin]} continue
        set group [lrange $budget 0 1]
        dict lappend groups $group $pin
        dict set modes $group shift
        dict set budgets $pin $budget
    }
    dict for {group pins} $groups {
        lassign $group direction name
        set longest {}
        foreach pin $pins {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} continue
            set wire [far_end $iterm]
            if {$wire ne "" && ($longest eq "" || [lindex $wire 0] > [lindex $longest 0])} {
                set longest [list {*}$wire $pin]
            }
        }
        foreach mode [dict get $modes $group] {
            set worst [dict create]
            foreach check {setup hold} {
                set run $runs($mode,[expr {$check eq "setup" ? $setup_corner : $hold_corner}])
                foreach pin $pins {
                    set found [margins $run $level $instance $pin $check]
                    if {$found eq ""} continue
                    lappend found [tcl::mathop::+ {*}$found]
                    foreach side {sender receiver path} margin $found {
                        if {![dict exists $worst $check,$side] || $margin < [lindex [dict get $worst $check,$side] 0]} {
                            dict set worst $check,$side [list $margin $pin]
                        }
                    }
                }
            }
            set parts {}
            set ok 1
            foreach check {setup hold} {
                if {![dict exists $worst $check,path]} {
                    lappend parts "$check: no path"
                    set ok 0
                    continue
                }
                set figures {}
                foreach side {sender receiver path} {
                    lassign [dict get $worst $check,$side] margin pin
                    if {$side ne "receiver" && $margin < 0} { set ok 0 }
                    lappend figures [format "%s %+.1f ps (%s)" $side $margin $pin]
                }
                lappend parts "$check [join $figures {, }]"
            }
            set detail [format "%s, %s at %.1f, %.1f um, %s, %d pins" $level [dict get $orientations [$inst getOrient]] \
                {*}[lmap v [$inst getLocation] { expr {$v / $dbu} }] [expr {$direction eq "in" ? "inputs" : "outputs"}] [llength $pins]]
            judge $instance.$name.$mode $ok "$detail: [join $parts {; }]"
        }
        if {$longest ne ""} {
            lassign $longest length end pin
            set budget [lindex [dict get $budgets $pin] 2]
            puts [format "wire  %s %s %s: longest %.1f um, %s to %s, budget %s ps" \
                $instance $direction $name $length $end $pin $budget]
        }
    }
}
judge instances [expr {$instances > 0}] "$instances placed partition instances of [join $levels {, }]"
puts "check_budgets rct_top: $passed passed, $failed failed"
if {$failed} { exit 1 }
