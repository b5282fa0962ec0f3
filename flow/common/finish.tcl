# Final stage of every level: checks of the routed layout, parasitics and the hand-off netlist

source flow/common/setup.tcl

set ::clock_tree_built 1
load_stage 5_eco
set_propagated_clock [all_clocks]
set reports $build/reports/6_final
file mkdir $reports

# Layout checks, each written to its own report. The router's own check of the final wires
# (drc.rpt, which CI reads) comes from the hook.
check_placement -report_file_name $reports/placement.rpt
check_antennas -report_file $reports/antenna.rpt
run_hook finish

# parasitics, one rule set for every corner
set extraction [list -ext_model_file $platform/rcx_patterns.rules]
run_hook extraction
extract_parasitics {*}$extraction
write_spef $build/6_final.spef

save_stage 6_final
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $build/6_final.v
