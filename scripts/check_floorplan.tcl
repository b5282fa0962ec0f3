# Holds a placed level and the flow's settings to the floorplan and scan targets.
# openroad -exit -no_init scripts/check_floorplan.tcl, with CHECK_LEVEL, CHECK_DEF and CHECK_NETLIST set.

set level $::env(CHECK_LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
set macro_views {}
source flow/$level/setup.tcl

source scripts/judge.tcl

# views and layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach {lef lib} $macro_views {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} { expr {$value / $::dbu} }
proc box_of {inst} {
    set box [$inst getBBox]
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}
proc area_of {master} { expr {[um [$master getWidth]] * [um [$master getHeight]]} }

set die [$block getDieArea]
set outline_width [um [$die xMax]]
set outline_height [um [$die yMax]]
set core_area [expr {($outline_width - 2 * $core_margin) * ($outline_height - 2 * $core_margin)}]

# Taps, fill and decaps hold no logic, so they count in neither the placed area nor the threshold mix.
set macros {}
set cells {}
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical $inst
    } else {
        lappend cells $inst
    }
}
set macro_area 0.0
foreach inst $macros { set macro_area [expr {$macro_area + [area_of [$inst getMaster]]}] }
set free_area [expr {$core_area - $macro_area}]

# outline
judge outline [expr {abs($outline_width - $die_width) < 0.01 && abs($outline_height - $die_height) < 0.01}] \
    "die $outline_width x $outline_height um, setup [format %.2f $die_width] x [format %.2f $die_height] um"

# starting utilization: cells of the synthesized netlist over the core beside the macros
set synthesized 0.0
set netlist [open $::env(CHECK_NETLIST)]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s+(\w+)\s+\S+\s+\($} $line -> name]} {
        set master [$db findMaster $name]
        if {$master ne "NULL" && ![$master isBlock]} {
            set synthesized [expr {$synthesized + [area_of $master]}]
        }
    }
}
close $netlist
set starting [expr {100.0 * $synthesized / $free_area}]
set placed 0.0
foreach inst $cells { set placed [expr {$placed + [area_of [$inst getMaster]]}] }
set detail "[format %.1f $starting]% of [format %.0f $free_area] um2 beside the macros, [format %.1f [expr {100.0 * $placed / $free_area}]]% once placed"
if {$level eq "rct_top"} {
    judge utilization [expr {$starting < 75.0}] "$detail (top logic, at most 75%)"
} else {
    judge utilization [expr {$starting >= 59.0 && $starting <= 65.0}] "$detail (partition, 62% +-3)"
}

# threshold mix
set counts [dict create L 0 SL 0 R 0]
foreach inst $cells {
    if {[regexp {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] -> vt]} { dict incr counts $vt }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set slvt [expr {100.0 * [dict get $counts SL] / $total}]
judge slvt_share [expr {$slvt <= 25.0}] "[format %.1f $slvt]% SLVT of $total cells (LVT [dict get $counts L], RVT [dict get $counts R])"

# keep-outs: no cell within the halo of a macro
set intruders {}
foreach macro $macros {
    lassign [box_of $macro] x0 y0 x1 y1
    set x0 [expr {$x0 - $macro_halo + 0.001}]
    set y0 [expr {$y0 - $macro_halo + 0.001}]
    set x1 [expr {$x1 + $macro_halo - 0.001}]
    set y1 [expr {$y1 + $macro_halo - 0.001}]
    foreach inst [concat $cells $physical] {
        lassign [box_of $inst] a0 b0 a1 b1
        if {$a1 > $x0 && $a0 < $x1 && $b1 > $y0 && $b0 < $y1} { lappend intruders [$inst getName] }
    }
}
judge keep_out [expr {[llength $intruders] == 0}] "[llength $intruders] cells within $macro_halo um of a macro [lrange $intruders 0 4]"

# routing layers
set levels [dict create rct_tile {M6 M6} rct_timer {M6 M6} rct_top {M7 M9}]
lassign [dict get $levels $level] signal_top supply_top
judge routing_layers [expr {$max_layer eq $signal_top}] "signals up to $max_layer, the level's limit $signal_top"
set supply_layers {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] { lappend supply_layers [[$box getTechLayer] getName] }
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
judge supply_pins [expr {$supply_layers eq $supply_top}] "supply pins on $supply_layers, the level's $supply_top"

# pins: side of each signal port, and the order along the side
proc pin_place {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] [[$box getTechLayer] getName]
}
proc side_of {x y} {
    global outline_width outline_height
    if {$y < 0.5} { return south }
    if {$y > $outline_height - 0.5} { return north }
    if {$x < 0.5} { return west }
    if {$x > $outline_width - 0.5} { return east }
    return inside
}
set sides [dict create]
set signal_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    lassign [pin_place $bterm] x y layer
    dict lappend sides [side_of $x $y] [$bterm getName]
    lappend signal_pins [list [$bterm getName] $x $y $layer]
}
set wanted [dict create rct_tile {south} rct_timer {south} rct_top {south}]
set stray {}
dict for {side names} $sides {
    if {$side ni [dict get $wanted $level]} { lappend stray {*}$names }
}
judge pin_sides [expr {[llength $stray] == 0}] "[llength $signal_pins] pins on [lsort [dict keys $sides]], [llength $stray] elsewhere [lrange $stray 0 4]"

if {$level eq "rct_top"} {
    set expected {}
    foreach bus {cpl_data cpl_valid cpl_ready ins_valid ins_ready lkp_valid lkp_ready} {
        set port [$block findBTerm $bus]
        if {$port ne "NULL"} { lappend expected $bus; continue }
        for {set bit 0} {[$block findBTerm "$bus\[$bit\]"] ne "NULL"} {incr bit} { lappend expected "$bus\[$bit\]" }
    }
    for {set byte 0} {$byte < 16} {incr byte} {
        foreach {bus width} {ins_data 128 lkp_data 96} {
            if {8 * $byte >= $width} continue
            for {set bit [expr {8 * $byte}]} {$bit < 8 * $byte + 8} {incr bit} { lappend expected "$bus\[$bit\]" }
        }
    }
    lappend expected tick clk rst_n scan_en
    foreach bus {scan_in scan_out} {
        for {set bit 0} {$bit < 24} {incr bit} { lappend expected "$bus\[$bit\]" }
    }
    set order [lmap pin [lsort -real -index 1 $signal_pins] { lindex $pin 0 }]
    set first_wrong [lsearch -exact -not [lmap a $order b $expected { expr {$a eq $b} }] 1]
    judge pin_order [expr {$order eq $expected}] [expr {$first_wrong < 0 ? "[llength $order] pins in order west to east" :
        "pin [expr {$first_wrong + 1}] from the west is [lindex $order $first_wrong], [lindex $expected $first_wrong] expected"}]
}

# macros: orientation and place
proc placed {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { return {} }
    concat [box_of $inst] [$inst getOrient]
}
if {$level eq "rct_top"} {
    # one row along the north edge, west to east, copies in R0 and MY only
    set rules {u_tile_a0 R0 u_tile_a1 R0 u_timer R0 u_tile_b0 MY u_tile_b1 MY}
    set wrong {}
    set previous ""
    set boxes {}
    foreach {name orient} $rules {
        lassign [placed $name] x0 y0 x1 y1 actual
        if {$actual eq ""} { lappend wrong "$name missing"; continue }
        if {$actual ne $orient || $outline_height - $y1 > 3.0 || ($previous ne "" && $x0 < $previous)} {
            lappend wrong "$name $actual at ([format %.1f $x0] [format %.1f $y0])"
        }
        set previous $x1
        lappend boxes $name [list $x0 $y0 $x1 $y1]
    }
    judge macro_orientation [expr {[llength $wrong] == 0}] \
        "a0 R0, a1 R0, timer R0, b0 MY, b1 MY west to east on the north edge [join $wrong {, }]"

    # aspect, long side south: about 3:2, taken as 1.35 to 1.65
    set aspect [expr {$outline_width / $outline_height}]
    judge aspect [expr {$aspect >= 1.35 && $aspect <= 1.65}] "[format %.2f $aspect]:1, width over height (about 1.5)"

    # plain channels between neighbouring columns
    set widths {}
    set gaps {}
    foreach {west box} [lrange $boxes 0 end-2] {east next} [lrange $boxes 2 end] {
        set gap [expr {[lindex $next 0] - [lindex $box 2]}]
        lappend gaps $gap
        lappend widths [format "%s-%s %.2f" [string map {u_tile_ "" u_ ""} $west] [string map {u_tile_ "" u_ ""} $east] $gap]
    }
    judge channels [expr {[llength $gaps] == 4 && [tcl::mathfunc::max {*}$gaps] <= 12.0 && [tcl::mathfunc::min {*}$gaps] > 0.0}] \
        "[join $widths {, }] um (at most 12)"

    # every partition port on its partition's south edge, facing the strip
    set far {}
    foreach {name box} $boxes {
        set bottom [lindex $box 1]
        foreach iterm [[$block findInst $name] getITerms] {
            if {[$iterm getSigType] ne "SIGNAL"} continue
            set y [um [[$iterm getBBox] yMin]]
            if {abs($y - $bottom) > 0.5} { lappend far "$name/[[$iterm getMTerm] getName]" }
        }
    }
    judge partition_ports [expr {[llength $far] == 0}] "[llength $far] partition ports off their south edges [lrange $far 0 3]"
} else {
    # SRAMs in facing pairs around their channels, so that a channel carries the pins of two
    # SRAMs at most. The pins lie on the west edge of R0 and MX and the east edge of MY and R180.
    set rams [lsort -real -index 1 [lmap inst $macros { concat [list [$inst getName]] [box_of $inst] [$inst getOrient] [[$inst getMaster] getName] }]]
    set srams [lsearch -all -inline -index 6 $rams fakeram_256x128]
    set rows [dict create]
    foreach ram $srams { dict lappend rows [format %.3f [lindex $ram 2]] $ram }
    set wrong {}
    set channels 0
    dict for {y row} $rows {
        foreach {left right} [lsort -real -index 1 $row] {
            if {$right eq ""} { lappend wrong "[lindex $left 0] without a partner"; break }
            if {[lindex $left 5] ni {MY R180} || [lindex $right 5] ni {R0 MX}} {
                lappend wrong "pair [lindex $left 0] [lindex $left 5], [lindex $right 0] [lindex $right 5] not facing"
            }
            set channel [expr {[lindex $right 1] - [lindex $left 3]}]
            if {abs($channel - $sram_channel) > 0.06} { lappend wrong "channel [format %.2f $channel] um" }
            incr channels
        }
    }
    if {[dict size $rows] != 2} { lappend wrong "SRAMs in [dict size $rows] rows" }
    judge macro_orientation [expr {[llength $wrong] == 0}] \
        "[llength $srams] SRAMs in [dict size $rows] rows, $channels channels of $sram_channel um with two SRAMs' pins each [join $wrong {, }]"
}

# scan chains, traced from each scan input through buffers to a scan output
proc loads_of {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend found $iterm }
    }
    return $found
}
# Loads of a net behind its buffers and inverters, each with the number of inversions on the way
proc through_buffers {net {inversions 0}} {
    set ends {}
    foreach iterm [loads_of $net] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp {^(BUF|HB|INV|CKINV)} $master -> kind]} {
            set out [[$iterm getInst] findITerm Y]
            lappend ends {*}[through_buffers [$out getNet] [expr {$inversions + [string match *INV $kind]}]]
        } else {
            lappend ends [list $iterm $inversions]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend ends [list $bterm $inversions] }
    }
    return $ends
}
set lengths {}
set broken {}
set seen [dict create]
foreach chain $scan_chains {
    lassign $chain in_port out_port
    set net [[$block findBTerm $in_port] getNet]
    set length 0
    while 1 {
        set scan_ins {}
        foreach reached [through_buffers $net] {
            set end [lindex $reached 0]
            if {[string match *ITerm* $end] ? [[$end getMTerm] getName] eq "SI" : [string match scan_out* [$end getName]]} {
                lappend scan_ins $end
            }
        }
        if {[llength $scan_ins] != 1} { lappend broken "$in_port after $length flops: [llength $scan_ins] scan loads on [$net getName]"; break }
        set end [lindex $scan_ins 0]
        if {![string match *ITerm* $end]} {
            if {[$end getName] ne $out_port} { lappend broken "$in_port ends at [$end getName]" }
            break
        }
        set inst [$end getInst]
        if {[dict exists $seen $inst]} { lappend broken "[$inst getName] twice"; break }
        dict set seen $inst 1
        incr length
        set net [[$inst findITerm QN] getNet]
    }
    lappend lengths $length
}
set flops [llength [lsearch -all -inline [lmap inst $cells { [$inst getMaster] getName }] SDFH*]]
set plain [llength [lsearch -all -inline -regexp [lmap inst $cells { [$inst getMaster] getName }] {^DFF}]]
set stitched [tcl::mathop::+ {*}$lengths]
set even [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}]
judge scan_chains [expr {[llength $broken] == 0 && $stitched == $flops && $plain == 0 && $even && [llength $lengths] == 4}] \
    "[llength $lengths] chains of $lengths, $stitched of $flops scan flops, $plain plain flops [join $broken {, }]"

# scan_en reaches every scan flop and clock gate, through its buffer tree
set enabled 0
set gates 0
foreach reached [through_buffers [[$block findBTerm scan_en] getNet]] {
    lassign $reached end inversions
    if {![string match *ITerm* $end] || $inversions % 2} continue
    set name [[$end getMTerm] getName]
    set master [[[$end getInst] getMaster] getName]
    if {$name eq "SE" && [string match SDFH* $master]} { incr enabled }
    if {$name eq "SE" && [string match ICG* $master]} { incr gates }
}
set all_gates [llength [lsearch -all -inline [lmap inst $cells { [$inst getMaster] getName }] ICG*]]
judge scan_enable [expr {$enabled == $flops && $gates == $all_gates}] "scan_en reaches $enabled of $flops scan flops and $gates of $all_gates clock gates"

puts "check_floorplan $level: $passed passed, $failed failed"
if {$failed} { exit 1 }
