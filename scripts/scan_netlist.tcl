# Netlist of a stitched level and its scan chains, traced in the database it is written from.
# Run by the layout tool with SCAN_LEVEL, SCAN_DB, SCAN_DIR and, at the top, SCAN_PARTITIONS
# (master:chains file pairs of the partitions' own traces).

set level $::env(SCAN_LEVEL)
set dir $::env(SCAN_DIR)
file mkdir $dir

read_db $::env(SCAN_DB)
set block [ord::get_db_block]
write_verilog $dir/netlist.v

# chains of the partitions, by master and scan input pin
set inner [dict create]
foreach pair [expr {[info exists ::env(SCAN_PARTITIONS)] ? $::env(SCAN_PARTITIONS) : ""}] {
    lassign [split $pair :] master file
    set chains [open $file]
    while {[gets $chains line] >= 0} {
        if {[regexp {^(scan_in\[\d+\]) (scan_out\[\d+\]) length (\d+) inverts (\d)} $line -> in out length inverts]} {
            dict set inner $master $in [list $out $length $inverts]
        }
    }
    close $chains
}

# Scan ends behind a net, each with the number of inverters on the way there. Buffers and
# inverters that the flow put on scan nets are followed; every other load is functional.
proc scan_ends {net {inversions 0}} {
    global inner
    set ends {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^(BUF|HB|INV|CKINV)} $master -> kind]} {
            set out [$inst findITerm Y]
            if {$out ne "NULL" && [$out getNet] ne "NULL"} {
                lappend ends {*}[scan_ends [$out getNet] [expr {$inversions + ($kind eq "INV" || $kind eq "CKINV")}]]
            }
        } elseif {[string match SDFH* $master] && $pin eq "SI"} {
            lappend ends [list flop $iterm $inversions]
        } elseif {[dict exists $inner $master $pin]} {
            lappend ends [list partition $iterm $inversions]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend ends [list port $bterm $inversions]
        }
    }
    return $ends
}

set flops [dict create]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { dict set flops [$inst getName] 0 }
}

set inputs {}
foreach bterm [$block getBTerms] {
    if {[string match {scan_in\[*\]} [$bterm getName]]} { lappend inputs [$bterm getName] }
}
set inputs [lsort -dictionary $inputs]
set report {}
set broken {}
set lengths {}
set parities {}
foreach in_port $inputs {
    set out_port [string map {scan_in scan_out} $in_port]
    set net [[$block findBTerm $in_port] getNet]
    set length 0
    set own 0
    set inversions 0
    set through {}
    while 1 {
        if {$net eq "NULL"} { lappend broken "$in_port: open after $length flops"; break }
        set ends [scan_ends $net]
        if {[llength $ends] != 1} {
            lappend broken "$in_port: [llength $ends] scan loads on [$net getName] after $length flops"
            break
        }
        lassign [lindex $ends 0] kind end steps
        incr inversions $steps
        if {$kind eq "port"} {
            if {[$end getName] ne $out_port} { lappend broken "$in_port: ends at [$end getName]" }
            break
        }
        set inst [$end getInst]
        if {$kind eq "partition"} {
            lassign [dict get $inner [[$inst getMaster] getName] [[$end getMTerm] getName]] inner_out inner_length inner_inverts
            incr length $inner_length
            incr inversions $inner_inverts
            lappend through "[$inst getName]/[[$end getMTerm] getName]"
            set net [[$inst findITerm $inner_out] getNet]
            continue
        }
        set name [$inst getName]
        if {[dict get $flops $name]} { lappend broken "$in_port: $name twice"; break }
        dict set flops $name 1
        incr length
        incr own
        incr inversions
        set net [[$inst findITerm QN] getNet]
    }
    set parity [expr {$inversions % 2}]
    lappend lengths $length
    lappend parities $parity
    lappend report "$in_port $out_port length $length inverts $parity own $own through [expr {$through eq {} ? "-" : [join $through ,]}]"
}

set loose [llength [dict keys [dict filter $flops value 0]]]
if {$loose} { lappend broken "$loose of [dict size $flops] scan flops on no chain" }
if {[llength $inputs] == 0} { lappend broken "no scan_in ports" }

set file [open $dir/chains.txt w]
puts $file [join $report \n]
close $file
puts [join $report \n]

if {[llength $broken]} {
    foreach line $broken { puts "FAIL  scan chains of $level: $line" }
    exit 1
}

# parameters of the shift bench
set file [open $dir/chains.vh w]
puts $file "localparam int CHAINS = [llength $inputs];"
puts $file "localparam int CHAIN_LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $file "localparam bit CHAIN_INVERTS \[CHAINS\] = '{[join $parities {, }]};"
close $file
puts "scan chains of $level: [llength $inputs] chains, [dict size $flops] own scan flops, lengths $lengths"
