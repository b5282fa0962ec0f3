# Holds the partitions' input budgets to the top-level wires of the placed top.
# openroad -exit -no_init scripts/check_budgets.tcl, with CHECK_DEF set to a placed top.
#
# An input budget is the partner's 200 ps from its clock to its pin, or the block's own input budget
# where the partner is a pin of the block, plus the top-level wire. A wire
# is taken at 0.8 ps/um, repeated on M4 to M7 at the slow corner, plus 5% for variation and 20% for
# detours. Each partition's functional SDC gives its budgets as set_input_delay lines on named
# port groups, which this script reads back.

set platform $::env(FLOW_HOME)/platforms/asap7
set launch 200.0
set per_um [expr {0.8 * 1.05 * 1.2}]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach partition {rct_tile rct_timer} {
    read_lef build/$partition/abstract/$partition.lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# port groups and their budgets, from each partition's SDC
proc budgets_of {sdc} {
    set text [read [set file [open $sdc]]]
    close $file
    set groups {}
    foreach {- name patterns} [regexp -all -inline {set (\w+) \[get_ports (?:-filter "[^"]*" )?\{([^\}]*)\}\]} $text] {
        dict set groups $name patterns [regsub -all {\[\*\]} $patterns {}]
    }
    foreach {- delay name} [regexp -all -inline {set_input_delay \{\*\}\$outside -max (\d+) \$(\w+)} $text] {
        dict set groups $name delay $delay
    }
    foreach {- delay ports} [regexp -all -inline {set_input_delay \{\*\}\$outside -max (\d+) \[get_ports \{([^\}]*)\}\]} $text] {
        set ports [regsub -all {\[\*\]} $ports {}]
        dict set groups [lindex $ports 0] [dict create patterns $ports delay $delay]
    }
    return [dict filter $groups script {name group} { dict exists $group delay }]
}

proc center {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $::dbu}]
}

# The driver of a net, behind the buffers that repair put in
proc source_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName] [center [lindex [$bterm getBPins] 0]]] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV)} $master]} { return [source_of [[$inst findITerm A] getNet]] }
        set kind [expr {[[$inst getMaster] isBlock] ? "partition" : "cell"}]
        return [list $kind [$inst getName] [center $iterm]]
    }
    return {}
}

# The top's own port budgets, for partition inputs that come straight from the block's pins
set top_ports [budgets_of constraints/rct_top.func.sdc]
proc port_budget {port} {
    regsub {\[\d+\]$} $port {} bus
    dict for {name group} $::top_ports {
        if {[lsearch -exact [dict get $group patterns] $bus] >= 0} { return [dict get $group delay] }
    }
    error "check_budgets: no budget for the block's pin $port"
}

set passed 0
set failed 0
foreach {partition sdc} {rct_tile constraints/rct_tile.func.sdc rct_timer constraints/rct_timer.func.sdc} {
    set groups [budgets_of $sdc]
    set longest [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $partition} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set pin [[$iterm getMTerm] getName]
            regsub {\[\d+\]$} $pin {} bus
            set group ""
            dict for {name group_info} $groups {
                foreach pattern [dict get $group_info patterns] {
                    if {[string match $pattern $bus] && $group eq ""} { set group $name }
                }
            }
            if {$group eq ""} continue
            set source [source_of [$iterm getNet]]
            if {$source eq ""} continue
            lassign [center $iterm] x y
            lassign $source kind name place
            lassign $place sx sy
            set length [expr {abs($x - $sx) + abs($y - $sy)}]
            set needed [expr {($kind eq "port" ? [port_budget $name] : $launch) + $per_um * $length}]
            if {![dict exists $longest $group] || $needed > [lindex [dict get $longest $group] 0]} {
                dict set longest $group [list $needed $length "[$inst getName]/$pin" $name]
            }
        }
    }
    dict for {group found} $longest {
        lassign $found needed length pin source
        set delay [dict get $groups $group delay]
        set ok [expr {$needed <= $delay}]
        incr [expr {$ok ? "passed" : "failed"}]
        puts [format "%-4s  %-10s %-11s longest %5.1f um (%s from %s): needs %4.0f ps, budget %4d ps" \
            [expr {$ok ? "pass" : "FAIL"}] $partition $group $length $pin $source $needed $delay]
    }
}
puts "check_budgets: $passed passed, $failed failed"
if {$failed} { exit 1 }
