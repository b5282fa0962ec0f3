# Views of a routed partition for the level above, one corner a session

source flow/common/setup.tcl

# A session with one corner only, since with several loaded every view takes the slow corner's
# clock-to-output.
set corner $::env(FLOW_CORNER)
read_libraries $corner
read_db $build/6_final.odb

# The model is written without port drivers, since a driving cell would be counted into every arc.
rename set_driving_cell flow_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints
rename set_driving_cell {}
rename flow_set_driving_cell set_driving_cell

set_propagated_clock [all_clocks]
read_spef $build/6_final.spef

file mkdir $build/abstract
set view [string tolower $corner]
write_timing_model -library_name ${top}_$view $build/abstract/${top}_$view.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/abstract/$top.lef
}
