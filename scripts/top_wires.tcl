# The top's wires into and out of its partition instances, on its placed and routed layout

proc read_top {def levels} {
    global dbu block
    set platform $::env(FLOW_HOME)/platforms/asap7
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L SL R} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram_256x128.lef
    read_lef $platform/lef/fakeregfile_64x64.lef
    foreach level $levels {
        read_lef build/$level/abstract/$level.lef
    }
    read_def $def
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
}

# The driver or the farthest load of a net on the top, behind the buffers that repair put in
proc center {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $::dbu}]
}
proc buffer {inst} { regexp {^(BUF|HB|INV)} [[$inst getMaster] getName] }
proc source_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] [center [lindex [$bterm getBPins] 0]]] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[buffer $inst]} { return [source_of [[$inst findITerm A] getNet]] }
        return [list [$inst getName]/[[$iterm getMTerm] getName] [center $iterm]]
    }
    return {}
}
proc sinks_of {net skip} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list [$bterm getName] [center [lindex [$bterm getBPins] 0]]] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || $iterm eq $skip} continue
        set inst [$iterm getInst]
        if {[buffer $inst]} {
            foreach iterm_out [$inst getITerms] {
                if {[$iterm_out isOutputSignal] && [$iterm_out getNet] ne "NULL"} {
                    lappend found {*}[sinks_of [$iterm_out getNet] NULL]
                }
            }
            continue
        }
        lappend found [list [$inst getName]/[[$iterm getMTerm] getName] [center $iterm]]
    }
    return $found
}

# The farthest end of a partition pin's wire on the top: {distance name}, the Manhattan distance
# from the pin to the register or pin at the other end.
proc far_end {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return {} }
    lassign [center $iterm] x y
    set ends [expr {[$iterm isInputSignal] ? [list [source_of $net]] : [sinks_of $net $iterm]}]
    set longest {}
    foreach end $ends {
        if {$end eq ""} continue
        lassign $end name place
        set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
        if {$longest eq "" || $distance > [lindex $longest 0]} { set longest [list $distance $name] }
    }
    return $longest
}
