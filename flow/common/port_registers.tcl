# The port registers of a level: registers and macros whose data pins a data port reaches through
# logic, or which drive a data port through logic. Clock, scan and scan-enable ports are left out,
# and the walk forward stops at clock gates. The clock tree check and the flow's port clock balance
# both count these.

proc port_register_sequential {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]}
}

proc port_register_clock_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk}} { return $iterm }
    }
    return NULL
}

# Sequential cells reached from a net, forward through inputs or backward through outputs
proc port_register_walk {net direction seen} {
    upvar $seen visited
    set found {}
    foreach iterm [$net getITerms] {
        if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $visited $inst]} continue
        dict set visited $inst 1
        if {[port_register_sequential $inst]} { lappend found $inst; continue }
        if {$direction eq "forward" && [regexp {^ICG} [[$inst getMaster] getName]]} continue
        foreach next [$inst getITerms] {
            if {$direction eq "forward" ? ![$next isOutputSignal] : ![$next isInputSignal]} continue
            if {[$next getNet] eq "NULL"} continue
            lappend found {*}[port_register_walk [$next getNet] $direction visited]
        }
    }
    return $found
}

# The port registers of a block, as a list of instances
proc port_registers {block} {
    set registers [dict create]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] ne "SIGNAL" || [regexp {^(clk|scan_en|scan_in|scan_out)} $name]} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set visited [dict create]
        set direction [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]
        foreach inst [port_register_walk $net $direction visited] { dict set registers $inst 1 }
    }
    return [dict keys $registers]
}
