# ECO round on the routed database: setup, hold and limits repaired on extracted parasitics

source flow/common/setup.tcl
source flow/common/scan.tcl

# One corner a session, as sign-off times them: the port budgets count from a reference register
# that the constraints choose at each corner, and a session with both corners chose another one,
# which padded scan inputs for hold that they did not need and cost 12 ps of setup at SS. The
# round at SS comes first, then the one at FF.
set corner $::env(FLOW_CORNER)
set stages [dict create SS {5_2_route 5_3_eco_ss} FF {5_3_eco_ss 5_eco}]
lassign [dict get $stages $corner] from to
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

extract_parasitics {*}$extraction
report_stage ${to}_before
report_worst_slack -min

# Fillers make way for the new cells and come back once the round has placed them.
remove_fillers

# Repair rounds on extracted parasitics, which route their edits and extract again. The case on
# scan_en is lifted, so that its tree keeps to the slew limit too.
unset_case_analysis [get_ports scan_en]
run_hook eco
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -min

# Data inputs still short of hold, where the repair found no room beside their first flop: buffers
# go on the port net itself, one at a time, for as long as setup through the port allows.
set block [ord::get_db_block]
set touched {}
global_route -start_incremental
foreach port [get_ports -filter "direction == input"] {
    if {[get_property $port is_clock]} continue
    set hold [get_property $port slack_min]
    if {$hold eq "" || $hold >= 0} continue
    set name [get_full_name $port]
    set net [[$block findBTerm $name] getNet]
    set location [lmap value [pin_place $name] { expr {$value / double([$block getDbUnitsPerMicron])} }]
    set cells 0
    while {$hold < 0 && [get_property $port slack_max] > $eco_port_setup_margin && $cells < 4} {
        insert_buffer -buffer_cell $eco_port_cell -net [$net getName] -location $location \
            -buffer_name eco_hold -net_name eco_hold_net
        incr cells
        set hold [get_property $port slack_min]
    }
    lappend touched $net
    puts [format "eco: %s, %d buffers, hold slack now %.1f ps" $name $cells $hold]
}
foreach net $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
detailed_placement
global_route -end_incremental
if {[llength $touched]} {
    detailed_route {*}$routing
}

filler_placement $filler_cells
global_connect
check_placement
detailed_route {*}$routing -output_drc $reports/drc.rpt

save_stage $to
extract_parasitics {*}$extraction
report_stage $to
report_worst_slack -min > $reports/worst_hold.txt
