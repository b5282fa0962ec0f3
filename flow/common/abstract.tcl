# Views of a routed partition for the level above, one corner a session

source flow/common/setup.tcl

# A session with one corner only, since with several loaded every view takes the slow corner's
# clock-to-output.
set corner $::env(FLOW_CORNER)
read_libraries $corner
read_db $build/6_final.odb
# parasitics first, so that the constraints choose their reference register on the wires
read_spef $build/6_final.spef

# The model is written without port drivers, since a driving cell would be counted into every arc.
rename set_driving_cell flow_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints
rename set_driving_cell {}
rename flow_set_driving_cell set_driving_cell

set_propagated_clock [all_clocks]

# The model is written with scan_en free, so that it carries scan_en's setup and hold checks for
# the level above, whose shift mode times scan_en as data. The budgets below are written with it
# held again.
file mkdir $build/abstract
set view [string tolower $corner]
unset_case_analysis [get_ports scan_en]
write_timing_model -library_name ${top}_$view $build/abstract/${top}_$view.lib
scan_enable_held

# Input budgets for the level above: the latest arrival that this level's constraints allow at each
# data input at SS, from its clock pin (the mean register arrival and the port's input delay)
if {$corner eq "SS"} {
    set file [open $build/abstract/${top}_budgets.txt w]
    puts $file "# Written by flow/common/abstract.tcl from constraints/$top.func.sdc on the routed layout at SS"
    puts $file [list period [get_property [get_clocks clk] period]]
    set registers [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "is_register_clock == 1"]
    set arrivals [lmap pin $registers { get_property $pin arrival_max_rise }]
    puts $file [list clock [format %.1f [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]]
    foreach port [lsort -dictionary [lmap port [all_inputs -no_clocks] { get_full_name $port }]] {
        set arrival [tcl::mathfunc::max {*}[lmap edge {rise fall} { get_property [get_ports $port] arrival_max_$edge }]]
        if {![string is double -strict $arrival] || abs($arrival) > 1e20} continue
        puts $file [list input $port [format %.1f $arrival]]
    }
    close $file
}

# Hold budgets for the level above: the earliest arrival that this level's constraints allow at each
# data input at FF, from its clock pin
if {$corner eq "FF"} {
    set file [open $build/abstract/${top}_hold_budgets.txt w]
    puts $file "# Written by flow/common/abstract.tcl from constraints/$top.func.sdc on the routed layout at FF"
    foreach port [lsort -dictionary [lmap port [all_inputs -no_clocks] { get_full_name $port }]] {
        set arrival [tcl::mathfunc::min {*}[lmap edge {rise fall} { get_property [get_ports $port] arrival_min_$edge }]]
        if {![string is double -strict $arrival] || abs($arrival) > 1e20} continue
        puts $file [list input $port [format %.1f $arrival]]
    }
    close $file
}
# Supply pins in pieces
# The drop analysis of the level above draws a block's current at the middle of each supply pin
# shape. Each M6 pin strap of a partition is therefore cut at the midpoints between the M5 straps of its net, which
# is where the partition takes its current, so those points stand where the current really goes.
proc split_supply_pins {block net_name} {
    set net [$block findNet $net_name]
    set columns {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box getDY] < [$box getDX]} {
                continue
            }
            lappend columns [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
    set columns [lsort -integer -unique $columns]

    foreach bterm [$net getBTerms] {
        set straps {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            odb::dbBPin_destroy $bpin
        }
        foreach strap $straps {
            lassign $strap layer x1 y1 x2 y2
            if {[$layer getName] ne "M6"} {
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
                $bpin setPlacementStatus FIRM
                continue
            }
            set inside {}
            foreach x $columns {
                if {$x > $x1 && $x < $x2} {
                    lappend inside $x
                }
            }
            set cuts [list $x1]
            for {set i 1} {$i < [llength $inside]} {incr i} {
                lappend cuts [expr {([lindex $inside [expr {$i - 1}]] + [lindex $inside $i]) / 2}]
            }
            lappend cuts $x2
            for {set i 1} {$i < [llength $cuts]} {incr i} {
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin $layer [lindex $cuts [expr {$i - 1}]] $y1 [lindex $cuts $i] $y2
                $bpin setPlacementStatus FIRM
            }
        }
    }
}

if {$corner eq "SS"} {
    foreach supply {VDD VSS} {
        split_supply_pins [ord::get_db_block] $supply
    }
    write_abstract_lef -bloat_occupied_layers $build/abstract/$top.lef
}
