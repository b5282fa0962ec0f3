# Final timing of a routed level at one corner, on its extracted parasitics

source flow/common/setup.tcl

set corner $::env(FLOW_CORNER)
set ::clock_tree_built 1
read_libraries $corner
read_db $build/6_final.odb
# parasitics first, so that the constraints choose their reference register on the wires, as in
# sign-off
read_spef $build/6_final.spef
read_constraints
set_propagated_clock [all_clocks]

set stage 6_final_[string tolower $corner]
report_stage $stage
set reports $build/reports/$stage
report_worst_slack -min > $reports/worst_hold.txt

# Clock arrivals at the registers alone (clock gates and macros left out), at the registers on
# port paths, and the slowest edge anywhere on the clock network
proc latency_spread {pins} {
    set times [lmap pin $pins { get_property $pin arrival_max_rise }]
    set times [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    format "%d pins, %.1f to %.1f ps, mean %.1f, skew %.1f" [llength $times] [lindex $times 0] [lindex $times end] \
        $mean [expr {[lindex $times end] - [lindex $times 0]}]
}
set flops [get_cells -filter "ref_name =~ SDF*" *]
set registers [get_pins -of_objects $flops -filter "is_register_clock == 1"]
set port_flops {}
foreach cell [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells] \
        [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
    if {[string match SDF* [get_property $cell ref_name]]} { lappend port_flops $cell }
}
set port_clocks [get_pins -of_objects $port_flops -filter "is_register_clock == 1"]
set slowest 0.0
set slowest_pin ""
foreach pin [get_pins -hierarchical * -filter "is_clock == 1"] {
    set slew [get_property $pin slew_max]
    if {$slew > $slowest} {
        set slowest $slew
        set slowest_pin [get_full_name $pin]
    }
}
set file [open $reports/clock.txt w]
puts $file "registers       [latency_spread $registers]"
puts $file "port registers  [latency_spread $port_clocks]"
puts $file [format "clock slew      %.1f ps at %s" $slowest $slowest_pin]
close $file
report_clock_min_period > $reports/min_period.txt

# At the top, a partition's registers see its clock pin's arrival plus the insertion delay of its view.
report_clock_latency -include_internal_latency > $reports/latency.txt
