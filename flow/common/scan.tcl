# Full scan by database edits

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_scan"]
        $bterm connect $net
    }
    return $net
}

proc pin_net {inst pin} {
    [$inst findITerm $pin] getNet
}

# Buffers and tie cells left without a load once scan has taken their nets over
proc remove_dead_drivers {} {
    set block [ord::get_db_block]
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [$block getInsts] {
            if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} continue
            set live 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL"} continue
                if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} { set live 1 }
            }
            if {$live} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$iterm isOutputSignal]} {
                    $iterm disconnect
                    odb::dbNet_destroy $net
                }
            }
            odb::dbInst_destroy $inst
            incr removed
            set again 1
        }
    }
    return $removed
}

# After the floorplan, each plain flop becomes the scan flop of the same drive and threshold, with SE
# on scan_en.
# Clock gates take scan_en on their test pin, so every register is clocked while shifting.
proc scan_swap_flops {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set scan_en [port_net scan_en]
    set swapped 0
    set gates 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^ICG} $master]} {
            set test [$inst findITerm SE]
            $test disconnect
            $test connect $scan_en
            incr gates
            continue
        }
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
            if {[regexp {^(DFF|DHL|DLL|SDF)} $master]} { error "scan: no scan twin for $master ([$inst getName])" }
            continue
        }
        set name [$inst getName]
        set nets [list D [pin_net $inst D] CLK [pin_net $inst CLK] QN [pin_net $inst QN]]
        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$twin findITerm $pin] connect $net }
        }
        [$twin findITerm SE] connect $scan_en
        incr swapped
    }
    set removed [remove_dead_drivers]
    puts "scan: $swapped flops swapped, $gates clock gates on scan_en, $removed tie cells removed"
}

# Center of a port's pin, in database units
proc pin_place {port} {
    set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Index of the flop nearest a place
proc nearest {flops place} {
    lassign $place px py
    set best 0
    set best_distance -1
    set index 0
    foreach flop $flops {
        lassign [[lindex $flop 2] getLocation] x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return $best
}

# After the first global placement, chains of equal length, each a run of a snake over the placed
# flops in bands of band_height um.
# Each chain then starts at its flop nearest the scan input pin and ends at the one nearest the scan
# output pin, because in functional mode those pins have the least time of any port. The two hops
# that this adds cost nothing in shift mode. chains is a list of {scan_in_port scan_out_port} pairs.
# SDFH has only QN, so each chain inverts at every flop and the testbench flushes patterns with
# that in mind.
proc scan_stitch {chains {band_height 10.0}} {
    set block [ord::get_db_block]
    set band [expr {int($band_height * [$block getDbUnitsPerMicron])}]
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend flops [list $row $key $inst]
    }
    set flops [lsort -integer -index 1 $flops]
    set flops [lsort -integer -index 0 $flops]
    set count [llength $flops]
    set lengths {}
    foreach chain $chains {
        lassign $chain in_port out_port
        set length [expr {[llength $flops] / ([llength $chains] - [llength $lengths])}]
        set members [lrange $flops 0 [expr {$length - 1}]]
        set flops [lrange $flops $length end]

        set head [nearest $members [pin_place $in_port]]
        set members [concat [lrange $members $head $head] [lreplace $members $head $head]]
        set tail [expr {[nearest [lrange $members 1 end] [pin_place $out_port]] + 1}]
        set members [concat [lreplace $members $tail $tail] [lrange $members $tail $tail]]

        set previous [port_net $in_port]
        foreach flop $members {
            set inst [lindex $flop 2]
            set scan_in [$inst findITerm SI]
            $scan_in disconnect
            $scan_in connect $previous
            set previous [pin_net $inst QN]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
                [$inst findITerm QN] connect $previous
            }
        }
        set out [$block findBTerm $out_port]
        set old [$out getNet]
        $out disconnect
        $out connect $previous
        if {$old ne "NULL" && [llength [$old getITerms]] + [llength [$old getBTerms]] <= 1} {
            foreach iterm [$old getITerms] { $iterm disconnect }
            odb::dbNet_destroy $old
        }
        lappend lengths [llength $members]
    }
    set removed [remove_dead_drivers]
    puts "scan: $count flops in [llength $chains] chains of $lengths, $removed drivers removed"
}
