# ECO round on the routed database: setup, hold and limits repaired on extracted parasitics

source flow/common/setup.tcl
source flow/common/scan.tcl

# One corner a session, as sign-off times them: the port budgets count from a reference register
# that the constraints choose at each corner, and a session with both corners chose another one,
# which padded scan inputs for hold that they did not need and cost 12 ps of setup at SS. The
# round at SS comes first, then the one at FF, and a last round at SS repairs what the hold cells
# of the round at FF took from setup (11 ps at the top, on a path it could not see).
set round $::env(FLOW_CORNER)
set stages [dict create SS {SS 5_2_route 5_3_eco_ss} FF {FF 5_3_eco_ss 5_4_eco_ff} LAST {SS 5_4_eco_ff 5_eco}]
lassign [dict get $stages $round] corner from to
set ::clock_tree_built 1
load_stage $from $corner
set_propagated_clock [all_clocks]
source flow/common/route_settings.tcl
if {[file exists flow/$level/route.tcl]} {
    source flow/$level/route.tcl
}
set reports $build/reports/$to
file mkdir $reports
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
unset_dont_use $hold_cells
set extraction [list -ext_model_file $platform/rcx_patterns.rules]
run_hook extraction
set routing [list -bottom_routing_layer $min_layer -top_routing_layer $max_layer]

# An extraction reaches the timer through write_spef and read_spef, or at once where the tools'
# hook gives the arguments that do so (timing_extraction). Every extraction of this stage goes to
# the timer: the port budgets' reference register is chosen on these wires, and the reports and the
# port steps below read them. Before, this stage read its reports and its ports' slack with no
# wires at all.
proc extract_for_timing {} {
    global extraction build
    if {[info exists ::timing_extraction]} {
        extract_parasitics {*}$::timing_extraction
    } else {
        extract_parasitics {*}$extraction
        write_spef $build/eco.spef
        read_spef $build/eco.spef
    }
}
extract_for_timing
constraints_on_wires
report_stage ${to}_before
report_worst_slack -min

# Fillers make way for the new cells and come back once the round has placed them.
remove_fillers

set block [ord::get_db_block]

# Repair rounds on extracted parasitics, which route their edits and extract again. scan_en is
# timed as data meanwhile, so that its tree keeps to the slew limit and the round at FF repairs its
# hold.
scan_enable_as_data
# Where eco_keep_port_buffers is set, the buffers at the input ports are left as they are in the
# round at FF. Its hold repair made delay cells (HB1xp67) of the top's scan_in port buffers, which
# then drove the wire to the partitions with a 323 ps edge and 121 to 138 ps of delay at SS, so
# sign-off found scan_in[13] into u_tile_b1 23.5 ps short of setup. Hold is then repaired with
# cells of its own after the port buffer.
set kept_port_buffers {}
if {$round eq "FF" && [info exists eco_keep_port_buffers]} {
    # the buffers on each input's net and the buffers that those drive, since the round at SS may
    # have put a port buffer of its own before the first, and through the delay cells that earlier
    # hold repairs put before the port buffer: on scan_in[19] a delay cell stood before it, the
    # walk stopped at the first, and the round at FF made an HB1xp67 of the port buffer (122 ps to
    # the timer at SS)
    foreach port [all_inputs -no_clocks] {
        set nets [get_nets -quiet -of_objects $port]
        for {set depth 0} {$depth < 4} {incr depth} {
            set next {}
            foreach pin [get_pins -quiet -of_objects $nets -filter "direction == input"] {
                set cell [get_cells -of_objects $pin]
                if {![regexp {^(BUF|HB)} [get_property $cell ref_name]]} continue
                lappend kept_port_buffers [get_full_name $cell]
                lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            }
            if {![llength $next]} break
            set nets $next
        }
    }
    set kept_port_buffers [lsort -unique $kept_port_buffers]
    if {[llength $kept_port_buffers]} { set_dont_touch $kept_port_buffers }
    puts "eco: [llength $kept_port_buffers] input port buffers left as they are"
}
run_hook eco

# Port registers' clock arrivals into one window (flow/common/port_clock.tcl), in the round at SS
# after its repair. Ahead of the repair, its reroutes moved a trunk net of the timer's tree and 324
# port registers with it by up to 11 ps. In the last round, with the hold cells in, the new buffers
# found no room nearer than 48 um.
if {$round eq "SS" && [info exists port_clock_window]} {
    source flow/common/port_clock.tcl
    balance_port_clock_rounds $port_clock_rounds $routing
}
if {[llength $kept_port_buffers]} { unset_dont_touch $kept_port_buffers }
scan_enable_held
report_worst_slack -min

# Hold buffers on output ports that miss setup, or keep less than the ECO margin of it. The repairs on global routes pad some port paths
# for hold that the extracted wires do not need (three delay cells, 277 ps at SS, on a top-level
# scan output with 142 ps of hold slack left at FF). They come out in the round at SS after
# its repair, and the round at FF puts back what hold still needs.
if {$round eq "SS"} {
    set padding {}
    set padded {}
    foreach port [all_outputs] {
        set setup [get_property $port slack_max]
        if {$setup eq "" || $setup >= $eco_setup_margin} continue
        foreach cell [get_fanin -to $port -only_cells] {
            if {[string match HB* [get_property $cell ref_name]]} {
                lappend padding [get_full_name $cell]
                lappend padded [get_full_name $port]
            }
        }
    }
    if {[llength $padding]} {
        global_route -start_incremental
        set nets [lsort -unique [lmap name $padding { get_full_name [get_nets -of_objects [get_pins $name/A]] }]]
        remove_buffers {*}$padding
        foreach name $nets {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        foreach name [lsort -unique $padded] {
            set net [[$block findBTerm $name] getNet]
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        detailed_placement
        global_route -end_incremental
        detailed_route {*}$routing
        extract_for_timing
    }
    puts [format "eco: %d hold cells taken off %d output ports that missed setup" [llength $padding] \
        [llength [lsort -unique $padded]]]

    # Cells on output paths that still miss setup, the launching flop included, take the super-low
    # threshold of the same cell. The footprint is the same, so the wires stay as routed. These
    # paths are mostly the flop's clock-to-output and the port buffer, which sizing cannot shorten.
    set faster 0
    foreach port [all_outputs] {
        set setup [get_property $port slack_max]
        if {$setup eq "" || $setup >= $eco_setup_margin} continue
        foreach cell [get_fanin -to $port -only_cells] {
            set inst [$block findInst [get_full_name $cell]]
            if {$inst eq "NULL"} continue
            set master [[$inst getMaster] getName]
            if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base vt]} continue
            set swap [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
            if {$swap eq "NULL"} continue
            $inst swapMaster $swap
            incr faster
        }
    }
    if {$faster} {
        extract_for_timing
    }
    puts "eco: $faster cells on output paths that missed setup moved to the super-low threshold"
}

if {$round ne "LAST"} {
    # Data inputs short of hold, where the repair found no room beside their first flop: buffers go on
    # the port net itself, one at a time, for as long as setup through the port allows. Sign-off
    # chooses its own reference register for the port budgets, and read input hold 11 ps (tile) and
    # 15 ps (timer) worse than here, so the round at SS keeps a margin. That round sees what a
    # buffer costs, and takes it out again if setup falls below the ECO's margin (one at the port
    # of a long net took 149 ps at SS). The round at FF cannot see setup and adds a buffer only where the port has
    # eco_port_setup_margin. Clock ports are found as the clocks' sources, since a port's is_clock
    # property reads false here.
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }
    set port_margin [expr {$corner eq "SS" ? $eco_port_hold_margin : 0}]
    set touched {}
    global_route -start_incremental

    # The repair can fold an input's buffer into the gate behind it (a remapped OR2 on the timer's
    # expire_ready[1]), and every port wants a buffer between it and the logic. One goes back at the
    # pin.
    foreach port [get_ports -filter "direction == input"] {
        set name [get_full_name $port]
        set net [[$block findBTerm $name] getNet]
        if {$net eq "NULL" || $name in $clock_ports} continue
        set bare 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
        }
        if {!$bare} continue
        set location [lmap value [pin_place $name] { expr {$value / double([$block getDbUnitsPerMicron])} }]
        insert_buffer -buffer_cell $eco_port_cell -net [$net getName] -location $location \
            -buffer_name port_buffer -net_name port_buffer_net
        lappend touched [[[$block findBTerm $name] getNet] getName]
        puts "eco: $name buffered again"
    }
    foreach port [get_ports -filter "direction == input"] {
        set name [get_full_name $port]
        set net [[$block findBTerm $name] getNet]
        if {$net eq "NULL" || $name in $clock_ports} continue
        set hold [get_property $port slack_min]
        if {$hold eq "" || $hold >= $port_margin} continue
        set location [lmap value [pin_place $name] { expr {$value / double([$block getDbUnitsPerMicron])} }]
        set cells 0
        while {$hold < $port_margin && $cells < 4} {
            if {$corner ne "SS" && [get_property $port slack_max] <= $eco_port_setup_margin} break
            set before [lmap cell [get_cells -quiet eco_hold*] { get_full_name $cell }]
            insert_buffer -buffer_cell $eco_port_cell -net [$net getName] -location $location \
                -buffer_name eco_hold -net_name eco_hold_net
            if {$corner eq "SS" && [get_property $port slack_max] < $eco_setup_margin} {
                set added [lmap cell [get_cells -quiet eco_hold*] {
                    set cell [get_full_name $cell]
                    if {$cell in $before} continue
                    set cell
                }]
                if {[llength $added] == 1} {
                    remove_buffers {*}$added
                    break
                }
            }
            incr cells
            set hold [get_property $port slack_min]
        }
        lappend touched [[[$block findBTerm $name] getNet] getName]
        puts [format "eco: %s, %d buffers, hold slack now %.1f ps" $name $cells $hold]
    }

    # Hold cells on a partition input that the hold repairs left well over its hold check come out
    # again, in a level that sets eco_trim_partition_hold. A delay cell holds 10 to 30 ps at FF and
    # twice that at SS, so a window as narrow as the timer's scan inputs (58 ps at FF, 144 ps at SS)
    # ended 20 ps over hold and 4.5 ps short of setup. Only the hold repairs' own cells are taken,
    # from the chain of buffers and delay cells that drives the pin alone, largest first, as long as
    # eco_trim_hold_margin is kept.
    # The pin's slack and the cells' delays are read once, before any cell comes out, and each
    # removal is subtracted from that slack, because a slack read after a removal comes from a net
    # without wires and reads too high.
    if {$round eq "FF" && [info exists eco_trim_partition_hold]} {
        set trimmed 0
        set partitions [lmap inst [$block getInsts] {
            expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
        }]
        foreach inst $partitions {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                set pin "[$inst getName]/[[$iterm getMTerm] getName]"
                set hold [get_property [get_pins $pin] slack_min]
                if {$hold eq "" || $hold < 2 * $eco_trim_hold_margin} continue
                set chain {}
                set net [$iterm getNet]
                while {[llength [$net getITerms]] == 2 && [$net getBTerms] eq ""} {
                    set driver [$net getFirstOutput]
                    if {$driver eq "NULL"} break
                    set cell [$driver getInst]
                    if {![regexp {^(BUF|HB)} [[$cell getMaster] getName]]} break
                    set input ""
                    foreach term [$cell getITerms] {
                        if {[$term isInputSignal]} { set input $term; break }
                    }
                    if {$input eq "" || [$input getNet] eq "NULL"} break
                    if {[regexp {^(eco_)?hold} [$cell getName]]} {
                        set name [$cell getName]
                        set delays [lmap edge {rise fall} {
                            expr {[get_property [get_pins $name/Y] arrival_min_$edge] -
                                  [get_property [get_pins $name/A] arrival_min_$edge]}
                        }]
                        lappend chain [list $name [tcl::mathfunc::max {*}$delays]]
                    }
                    set net [$input getNet]
                }
                set removed 0
                foreach item [lsort -real -decreasing -index 1 $chain] {
                    if {$removed == 3 || $hold < 2 * $eco_trim_hold_margin} break
                    lassign $item name delay
                    if {$hold - $delay < $eco_trim_hold_margin} continue
                    set cell [$block findInst $name]
                    set nets [lmap term [$cell getITerms] {
                        if {![$term isInputSignal] && ![$term isOutputSignal]} continue
                        [$term getNet] getName
                    }]
                    remove_buffers $name
                    if {[$block findInst $name] ne "NULL"} break
                    foreach net $nets {
                        if {[$block findNet $net] ne "NULL"} { lappend touched $net }
                    }
                    puts [format "eco: %s lost delay cell %s (%.1f ps), hold slack was %.1f ps" $pin $name \
                        $delay $hold]
                    set hold [expr {$hold - $delay}]
                    incr removed
                    incr trimmed
                }
            }
        }
        puts "eco: $trimmed delay cells taken off partition inputs"
    }
    foreach name [lsort -unique $touched] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    detailed_placement
    global_route -end_incremental
    if {[llength $touched]} {
        detailed_route {*}$routing
    }
}

# Output ports driven straight from a delay cell get a buffer at the pin in the last round, in a
# level that asks for it. A delay cell drives the port's load with a slow edge (the top's
# scan_out[5] at 325 ps at SS in sign-off, against 320), and the buffer adds to the hold that the
# cell was there for.
if {$round eq "LAST" && [info exists eco_buffer_delay_outputs]} {
    set touched {}
    global_route -start_incremental
    foreach port [get_ports -filter "direction == output"] {
        set name [get_full_name $port]
        set net [[$block findBTerm $name] getNet]
        if {$net eq "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match HB* [[[$driver getInst] getMaster] getName]]} continue
        set location [lmap value [pin_place $name] { expr {$value / double([$block getDbUnitsPerMicron])} }]
        insert_buffer -buffer_cell $eco_port_cell -net [$net getName] -location $location \
            -buffer_name port_buffer -net_name port_buffer_net
        lappend touched [[$block findBTerm $name] getNet]
        puts "eco: $name buffered after its delay cell"
    }
    foreach net $touched {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    detailed_placement
    global_route -end_incremental
}

# A delay cell that drives a partition's input over a long wire, on a path short of setup, gets a
# buffer after it, in a level that sets eco_buffer_delay_partition_pins. The round at FF padded the
# timer's scan inputs at the far end of the top's wire, and an HB1xp67 then drove 35 um and 6.3 fF
# to the pin (57 ps and a 103 ps edge at SS): sign-off found scan_in[19] 0.24 ps short of setup.
# The buffer stands beside the delay cell and drives the wire instead; at FF the path loses a few
# ps of the hold delay that the cell gave.
if {$round eq "LAST" && [info exists eco_buffer_delay_partition_pins]} {
    # the slack on this round's final wires, not on the repair's working parasitics
    extract_for_timing
    set dbu [$block getDbUnitsPerMicron]
    set touched {}
    global_route -start_incremental
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set cell [$driver getInst]
            if {![string match HB* [[$cell getMaster] getName]]} continue
            lassign [$iterm getAvgXY] found px py
            lassign [$driver getAvgXY] found dx dy
            if {(abs($px - $dx) + abs($py - $dy)) / double($dbu) < $eco_partition_wire} continue
            set pin "[$inst getName]/[[$iterm getMTerm] getName]"
            set slack [get_property [get_pins $pin] slack_max]
            if {$slack eq "" || $slack >= $eco_partition_setup_margin} continue
            lassign [$cell getLocation] x y
            set name [$net getName]
            insert_buffer -buffer_cell $eco_partition_buffer_cell -net $name \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name partition_buffer -net_name partition_buffer_net
            lappend touched $name [[$iterm getNet] getName]
            puts [format "eco: %s buffered after its delay cell %s (setup slack %.1f ps)" $pin [$cell getName] $slack]
        }
    }
    foreach name [lsort -unique $touched] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    detailed_placement
    global_route -end_incremental
}

filler_placement $filler_cells
global_connect
check_placement
detailed_route {*}$routing -output_drc $reports/drc.rpt

save_stage $to
extract_for_timing
report_stage $to
report_worst_slack -min > $reports/worst_hold.txt
