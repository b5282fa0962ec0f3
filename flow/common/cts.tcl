# Clock tree stage of every level

source flow/common/setup.tcl
source flow/common/clock_balance.tcl

load_stage 3_place {SS FF}
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
source flow/$level/clock.tcl
set block [ord::get_db_block]

# SRAM clock pins leave the clock net while the tree is built, so the builder does not balance them
# on a macro tree of their own. After the tree each SRAM gets a buffer at its clock pin, fed from
# the register tree a set time (macro_clock_lead) ahead of the nearest register leaf.
# Hardened partitions stay on the net, and the builder balances them by the insertion delay of
# their views.
set clock_net [[$block findBTerm clk] getNet]
set macro_clocks {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ni $leaf_macros} continue
    dict lappend macro_clocks [$inst getName] [[$iterm getMTerm] getName]
    $iterm disconnect
}
puts "cts: [dict size $macro_clocks] SRAMs taken off the clock net"

set tree_options {}
run_hook cts
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root -sink_clustering_enable \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter {*}$tree_options

# Leaf buffers of the register tree that only buffers separate from the clock port, so that no
# macro lands behind a clock gate
proc ungated_leaves {clock_net} {
    set leaves {}
    set level [list $clock_net]
    set visited {}
    while {[llength $level]} {
        set next {}
        foreach net $level {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
                if {[dict exists $visited [$inst getName]]} continue
                dict set visited [$inst getName] 1
                set output [[$inst findITerm Y] getNet]
                if {$output eq "NULL"} continue
                set registers 0
                foreach load [$output getITerms] {
                    if {[string match SDF* [[[$load getInst] getMaster] getName]]} { incr registers }
                }
                if {$registers} { lappend leaves $inst }
                lappend next $output
            }
        }
        set level $next
    }
    return $leaves
}

set leaves [ungated_leaves $clock_net]
set db [ord::get_db]

# An SRAM wants 50 ps of hold at every corner. Clocked with its registers, each input needed about
# 50 ps of delay cells at FF, so it is clocked ahead of them instead: the tap climbs the tree from
# the leaf's input until the clock arrives macro_clock_lead ps (at SS) sooner. The early edge
# costs the SRAM's input paths that much setup and gives it to its read paths.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc arrival_at {iterm} {
    get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise
}
proc tap_ahead {leaf lead} {
    set net [[$leaf findITerm A] getNet]
    set target [expr {[arrival_at [$leaf findITerm A]] - $lead}]
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} break
        set input [$inst findITerm A]
        if {[arrival_at $input] < $target} break
        set net [$input getNet]
    }
    return $net
}
dict for {name pins} $macro_clocks {
    set inst [$block findInst $name]
    set pin_box [[$inst findITerm [lindex $pins 0]] getBBox]
    set px [$pin_box xMin]
    set py [$pin_box yMin]
    set best ""
    set best_distance -1
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set parent [tap_ahead $best $macro_clock_lead]
    set buffer [odb::dbInst_create $block [$db findMaster $macro_clock_buffer] clkmacro_$name]
    set net [odb::dbNet_create $block clkmacro_${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
        [$inst findITerm $pin] connect $net
    }
    $buffer setLocation $px $py
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s on %s, ahead of %s, %.1f um away" $name [$parent getName] [$best getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
# The builder gathers clock gates by the dozen on one net, and their 2.3 fF pins, up to 40 um
# apart, left the far ones over the slew limit once routed. A net with more gate pins than
# max_gate_loads is split: the pins farthest from its driver move to a twin of the driver, fed
# from the same net. Nets are split again until none has more, since the climb of late gates below
# can bring many to one net: on the tile it moved 48 of its 49 late gates onto one leaf net, which
# then drove 146 fF with a 175 ps edge and made every register below it later still.
proc split_gate_nets {max_gate_loads} {
    set block [ord::get_db_block]
    set split 1
    while {$split} {
        set split 0
        foreach net [$block getNets] {
            set gates {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]] \
                    && [[$iterm getMTerm] getName] eq "CLK"} {
                    lappend gates $iterm
                }
            }
            if {[llength $gates] <= $max_gate_loads} continue
            set driver [[$net getFirstOutput] getInst]
            if {![regexp {^BUF} [[$driver getMaster] getName]]} continue
            lassign [$driver getLocation] dx dy
            set ranked {}
            foreach iterm $gates {
                lassign [[$iterm getInst] getLocation] x y
                lappend ranked [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm]
            }
            set far [lrange [lsort -integer -decreasing -index 0 $ranked] 0 [expr {[llength $gates] / 2 - 1}]]
            set suffix _far
            while {[$block findInst [$driver getName]$suffix] ne "NULL" || [$block findNet [$net getName]$suffix] ne "NULL"} {
                append suffix _far
            }
            set twin [odb::dbInst_create $block [$driver getMaster] [$driver getName]$suffix]
            set twin_net [odb::dbNet_create $block [$net getName]$suffix]
            $twin_net setSigType CLOCK
            [$twin findITerm A] connect [[$driver findITerm A] getNet]
            [$twin findITerm Y] connect $twin_net
            set sum_x 0
            set sum_y 0
            foreach item $far {
                set iterm [lindex $item 1]
                $iterm disconnect
                $iterm connect $twin_net
                lassign [[$iterm getInst] getLocation] x y
                incr sum_x $x
                incr sum_y $y
            }
            $twin setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
            $twin setPlacementStatus PLACED
            puts "cts: [$net getName] split, [llength $far] of [llength $gates] clock gates on [$twin getName]"
            set split 1
        }
    }
}
split_gate_nets $max_gate_loads

# Late gated branches
# The builder balances a clock gate as one sink, so the registers behind a gate with a subtree of
# its own can arrive one or two buffer levels after the rest.
if {[info exists gate_balance_margin]} {
    estimate_parasitics -placement
    climb_late_gates $clock_net $gate_balance_margin
    split_gate_nets $max_gate_loads
}

# A level whose registers see the clock sooner than the other partitions' gets a common delay at
# its root (clock plan: the partitions' insertion delays agree to 30 ps).
if {[info exists clock_root_delay]} {
    puts "cts: [llength [delay_clock_root clk $clock_root_delay]] cells at the clock root"
}

# Partitions whose registers see the clock before the level's own
if {[info exists partition_clock_lag]} {
    delay_partition_clocks $partition_clock_lag $partition_clock_buffer
}

global_connect
detailed_placement
set_propagated_clock [all_clocks]

# Port budgets count from the tree's mean arrival once it is built.
set ::clock_tree_built 1
estimate_parasitics -placement
constraints_on_wires

unset_dont_use $hold_cells
scan_enable_as_data
repair_timing -setup -hold -hold_margin $hold_margin
scan_enable_held
detailed_placement
check_placement

estimate_parasitics -placement
save_stage 4_cts
report_stage 4_cts
report_clock_skew > $build/reports/4_cts/skew.txt
report_clock_latency -clock clk > $build/reports/4_cts/latency.txt
