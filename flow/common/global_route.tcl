# Global routing stage of every level, with the repairs on global routes and the fillers

source flow/common/setup.tcl

set ::clock_tree_built 1
load_stage 4_cts {SS FF}
set_propagated_clock [all_clocks]
source flow/common/route_settings.tcl
if {[file exists flow/$level/route.tcl]} {
    source flow/$level/route.tcl
}
set reports $build/reports/5_1_grt
file mkdir $reports

set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_route_adjustments
global_route -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose

# repair on global routes
estimate_parasitics -global_routing
constraints_on_wires
report_stage 5_1_global
unset_dont_use $hold_cells
global_route -start_incremental
scan_enable_as_data
repair_design
repair_timing -setup -hold -hold_margin $hold_margin
scan_enable_held
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Clock gates left far from their branch, where the level asks for it (flow/common/gate_drive.tcl)
if {[info exists gate_drive_margin]} {
    source flow/common/gate_drive.tcl
    global_route -start_incremental
    strengthen_late_gates $gate_drive_margin $gate_drive_cells
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}

# ASAP7's technology LEF has no antenna rules, so this only confirms that there is nothing to mend.
check_antennas -report_file $reports/antenna.rpt

# Fillers go in before detailed routing, since decap cells carry M1 shapes that the router must
# keep clear of.
filler_placement $filler_cells
global_connect
check_placement

save_stage 5_1_grt
report_stage 5_1_grt
