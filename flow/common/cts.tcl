# Clock tree stage of a partition

source flow/common/setup.tcl

load_stage 3_place
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
source flow/$level/clock.tcl
set tree_options {}
run_hook cts

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root -sink_clustering_enable \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter {*}$tree_options
set_propagated_clock [all_clocks]

# Port budgets count from the tree's mean arrival once it is built.
set ::clock_tree_built 1
read_constraints

estimate_parasitics -placement
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
save_stage 4_cts
report_stage 4_cts
report_clock_skew > $build/reports/4_cts/skew.txt
report_clock_latency -clock clk > $build/reports/4_cts/latency.txt
