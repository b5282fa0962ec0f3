# Flat timing of the assembled block, one corner and mode a session

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
set top $::env(FLAT_TOP)
set threads [expr {[info exists ::env(FLAT_THREADS)] ? $::env(FLAT_THREADS) : 4}]
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out
set_thread_count $threads

# cell and macro views
foreach vt {LVT SLVT RVT} {
    # The fast corner also has a later release of the RVT gates, which the flow does not use.
    foreach {group release} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
        read_liberty $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib.gz
    }
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $nldm/fakeram_256x128.lib
read_liberty $nldm/fakeregfile_64x64.lib

# Every level's final netlist, with the partitions as modules rather than timing views
set levels {}
foreach name [lsort [array names ::env FLAT_NETLIST_*]] {
    set level [string range $name 13 end]
    if {![file exists $::env($name)] || ![file exists $::env(FLAT_SPEF_$level)]} {
        error "no final netlist or parasitics for $level"
    }
    read_verilog $::env($name)
    lappend levels $level
}

# Constraints as read. Each port delay is kept with the statement that set it, whose object
# argument names its group (from_top, static, all_outputs and so on).
proc record_delay {direction args} {
    global delays members
    regexp {^.*?\s(\$\w+|\[.*\])\s*$} [dict get [info frame -2] cmd] -> words
    if {![regexp {^\[get_ports (?:-filter "[^"]*" )?\{?(.*?)\}?\]$} $words -> words]} {
        set words [string trimleft [regsub {^\[(.*)\]$} $words {\1}] {$}]
    }
    set group [string map {" " ,} $words]
    set sides {max min}
    for {set i 0} {$i < [llength $args] - 1} {incr i} {
        set word [lindex $args $i]
        switch -- $word {
            -max - -min { set sides [string range $word 1 end] }
            -clock - -reference_pin - -clock_fall { incr i }
            default { if {[string is double -strict $word]} { set delay $word } }
        }
    }
    foreach port [lindex $args end] {
        set name [get_full_name $port]
        foreach side $sides { dict set delays $name $side $delay }
        dict set delays $name direction $direction
        if {"max" in $sides} {
            dict set delays $name group $group
            dict lappend members "$direction $group" $port
        }
    }
}
foreach command {set_input_delay set_output_delay set_clock_uncertainty set_timing_derate} {
    rename $command sdc_$command
}
proc set_input_delay {args} {
    record_delay in {*}$args
    uplevel 1 [list sdc_set_input_delay {*}[top_reference $args]]
}
proc set_output_delay {args} {
    record_delay out {*}$args
    uplevel 1 [list sdc_set_output_delay {*}[top_reference $args]]
}

# The block's sign-off times the top with its partitions as macros, so its port budgets count from
# the top's own registers. Flat, the partitions' registers would join the mean (5.4 ps later at
# SS on today's layout), so the reference is taken again from the top's registers alone: the one
# nearest their mean, midway between early and late arrival.
proc top_reference {arguments} {
    global partitions reference
    set at [lsearch -exact $arguments -reference_pin]
    if {$at < 0} { return $arguments }
    if {![info exists reference]} {
        set times {}
        foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
            if {[dict exists $partitions [lindex [split [get_full_name $pin] /] 0]]} continue
            set master [get_property [get_cells -of_objects $pin] ref_name]
            if {[string match fake* $master] || [string match ICG* $master]} continue
            dict set times $pin [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
        }
        set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
        set ranked [lmap {pin time} $times { list [expr {abs($time - $mean)}] $pin }]
        set reference [lindex [lsort -real -index 0 $ranked] 0 1]
    }
    lreplace $arguments $at+1 $at+1 $reference
}
proc set_clock_uncertainty {args} {
    dict set ::uncertainty [expr {"-hold" in $args ? "hold" : "setup"}] [lindex $args end-1]
    uplevel 1 [list sdc_set_clock_uncertainty {*}$args]
}
proc set_timing_derate {args} {
    set kind [expr {"-net_delay" in $args ? "nets" : ("-cell_check" in $args ? "checks" : "cells")}]
    set scope [expr {[string is double -strict [lindex $args end]] ? "all" : "macros"}]
    set value [lindex $args [expr {$scope eq "all" ? "end" : "end-1"}]]
    dict set ::derates "$scope $kind [expr {"-early" in $args ? "early" : "late"}]" $value
    uplevel 1 [list sdc_set_timing_derate {*}$args]
}

# Each partition's budgets in this mode, from its own constraints on its own netlist
foreach level $levels {
    if {$level eq $top} continue
    set delays {}
    set members {}
    set uncertainty {}
    link_design $level
    read_sdc constraints/$level.$mode.sdc
    set file [open $out/budgets_$level.txt w]
    puts $file "clock [get_property [get_clocks clk] period] [dict get $uncertainty setup] [dict get $uncertainty hold]"
    dict for {port budget} $delays {
        puts $file [list port $port [dict get $budget direction] [dict get $budget group] [dict get $budget max] [dict get $budget min]]
    }
    close $file
}

link_design $top
set partitions {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {$master in $levels} { lappend partitions [get_full_name $cell] $master }
}
set delays {}
set members {}
set uncertainty {}
set derates {}

# parasitics of the top and of each partition instance, first, so that the constraints choose
# their reference register on the wires, as sign-off does
read_spef $::env(FLAT_SPEF_$top)
foreach {instance level} $partitions {
    read_spef -path $instance $::env(FLAT_SPEF_$level)
}

# The port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc constraints/$top.$mode.sdc
set_propagated_clock [all_clocks]

# The macros have only a typical view, as inside their partitions.
set macros [get_cells -hierarchical -filter "ref_name =~ fake*"]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros
set_timing_derate -late -cell_check 1.10 $macros

report_parasitic_annotation -report_unannotated > $out/annotation.txt

set summary [open $out/summary.tmp w]
puts $summary "corner $corner mode $mode"
puts $summary "clock period [get_property [get_clocks clk] period] uncertainty $uncertainty"
dict for {derate value} $derates {
    puts $summary "derate $derate $value"
}
dict for {group ports} $members {
    set low [lsort -real -unique [lmap port $ports { dict get $delays [get_full_name $port] min }]]
    puts $summary "budget $group max [dict get $delays [get_full_name [lindex $ports 0]] max] min [join $low ,]"
}

# whole block
puts $summary "setup_wns_ps [format %.1f [worst_slack -max]]"
puts $summary "setup_tns_ps [format %.1f [total_negative_slack -max]]"
puts $summary "hold_wns_ps [format %.1f [worst_slack -min]]"
puts $summary "hold_tns_ps [format %.1f [total_negative_slack -min]]"

proc worst {delay args} {
    set path [lindex [find_timing_paths {*}$args -path_delay $delay -sort_by_slack] 0]
    if {$path eq ""} { return "none" }
    format "%.1f %s %s" [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]
}

# Clock arrival at the registers of each level, late and early, without macros and clock gates,
# as the port budgets count it
set registers [dict create]
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match {fake*} [get_property $cell ref_name]] || [string match {ICG*} [get_property $cell ref_name]]} continue
    set owner $top
    regexp {^([^/]+)/} [get_full_name $pin] -> owner
    if {![dict exists $partitions $owner]} { set owner $top }
    dict lappend registers $owner $pin
}
set file [open $out/edges.txt w]
dict for {owner pins} $registers {
    set late [tcl::mathop::+ {*}[lmap pin $pins { get_property $pin arrival_max_rise }]]
    set early [tcl::mathop::+ {*}[lmap pin $pins { get_property $pin arrival_min_rise }]]
    set count [llength $pins]
    set master [expr {$owner eq $top ? $top : [dict get $partitions $owner]}]
    puts $file [format "instance %s %s %.1f %.1f %d" $owner $master [expr {$late / $count}] [expr {$early / $count}] $count]
}
if {[info exists reference]} {
    puts $summary [format "reference %s late %.1f early %.1f" [get_full_name $reference] \
        [get_property $reference arrival_max_rise] [get_property $reference arrival_min_rise]]
}

# block ports by group
dict for {group ports} $members {
    lassign $group direction name
    set through [expr {$direction eq "in" ? "-from" : "-to"}]
    foreach delay {max min} {
        puts $summary "port $direction $name $delay [worst $delay $through $ports]"
    }
}

# Each partition pin's latest and earliest arrival and the required times behind them, for the
# budget check, and the worst path across each instance's edge.
# A partition pin is no timing point of its own: static timing gives it the arrival of the net's
# driver. For an output that driver is the partition's port cell beside the pin, but for an input
# it is a cell of the top, so the top's wire to the pin would count to the partition (50.3 ps at FF
# on u_tile_a1/scan_in[3] of the ninth pass's layouts). An input is therefore read at the cells
# that its net reaches inside the partition, which leaves the partition's own wire from the pin to
# them on the sending side (0.5 ps on that pin). The summary counts the inputs read so and those
# with no cell inside, which are read at the pin.
proc boundary_points {pin} {
    if {[get_property $pin direction] ne "input"} { return [list $pin] }
    set inside {}
    foreach load [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $pin]]] {
        if {[get_property $load direction] eq "input" && ![get_property $load is_hierarchical]} {
            lappend inside $load
        }
    }
    if {![llength $inside]} {
        lappend ::boundary_at_pin [get_full_name $pin]
        return [list $pin]
    }
    incr ::boundary_inside
    return $inside
}
set boundary_inside 0
set boundary_at_pin {}
foreach {instance level} $partitions {
    foreach pin [get_pins $instance/*] {
        set direction [expr {[get_property $pin direction] eq "input" ? "in" : "out"}]
        set points [boundary_points $pin]
        set values {}
        foreach delay {max min} {
            set arrivals {}
            set required {}
            foreach point $points {
                foreach edge {rise fall} {
                    set arrival [get_property $point arrival_${delay}_$edge]
                    set slack [get_property $point slack_${delay}_$edge]
                    if {[string is double -strict $arrival] && [string is double -strict $slack] && abs($slack) < 1e20} {
                        lappend arrivals $arrival
                        lappend required [expr {$delay eq "max" ? $arrival + $slack : $arrival - $slack}]
                    }
                }
            }
            if {[llength $required]} {
                set arrival [tcl::mathfunc::$delay {*}$arrivals]
                set required [tcl::mathfunc::[expr {$delay eq "max" ? "min" : "max"}] {*}$required]
                lappend values [format %.1f $arrival] [format %.1f $required]
            } else {
                lappend values - -
            }
        }
        puts $file "pin $instance [string range [get_full_name $pin] [string length $instance/] end] $direction $values"
    }
    foreach delay {max min} {
        puts $summary "edge $instance $delay [worst $delay -through [get_pins $instance/*]]"
    }
}
close $file
puts $summary "boundary inputs read inside $boundary_inside, at the pin [llength $boundary_at_pin]"
foreach pin $boundary_at_pin {
    puts $summary "boundary at_pin $pin"
}

# Worst path inside each level: launched and captured by its own registers
set data_pins [dict create]
foreach pin [all_registers -data_pins] {
    set owner $top
    regexp {^([^/]+)/} [get_full_name $pin] -> owner
    if {![dict exists $partitions $owner]} { set owner $top }
    dict lappend data_pins $owner $pin
}
foreach level $levels {
    foreach delay {max min} {
        set found {}
        dict for {owner pins} $registers {
            set master [expr {$owner eq $top ? $top : [dict get $partitions $owner]}]
            if {$master ne $level} continue
            set path [worst $delay -from $pins -to [dict get $data_pins $owner]]
            if {$path eq "none"} continue
            if {$found eq "" || [lindex $path 0] < [lindex $found 0]} { set found $path }
        }
        if {$found eq ""} { set found none }
        puts $summary "within $level $delay $found"
    }
}
close $summary

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out/setup_paths.txt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out/hold_paths.txt
report_clock_skew > $out/skew.txt
file rename -force $out/summary.tmp $out/summary.txt
puts [read [open $out/summary.txt]]
