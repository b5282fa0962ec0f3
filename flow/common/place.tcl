# Placement stage of every level

source flow/common/setup.tcl
source flow/common/scan.tcl

load_stage 2_floorplan
source flow/common/route_settings.tcl
set_routing_layers -signal $min_layer-$max_layer
set_route_adjustments

# first placement, for the scan order only
global_placement -density $place_density -skip_io
scan_stitch $scan_chains

# Trees for scan_en, reset and other wide nets, which the constraints leave free.
set_max_fanout 24 [current_design]
buffer_ports
run_hook place

global_placement -density $place_density -timing_driven -routability_driven -incremental
estimate_parasitics -placement
repair_design_with_scan_enable
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement

# What the improvement's moves cost in setup is repaired again.
estimate_parasitics -placement
if {[sta::worst_slack -max] < 0} {
    repair_timing -setup
    detailed_placement
}
check_placement

estimate_parasitics -placement
save_stage 3_place
report_stage 3_place
