# Detailed routing stage of every level

source flow/common/setup.tcl

set ::clock_tree_built 1
load_stage 5_1_grt
set_propagated_clock [all_clocks]
set reports $build/reports/5_2_route
file mkdir $reports

detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
    -droute_end_iter 64 -verbose 1

save_stage 5_2_route
