# Views of a placed partition for the level above, one corner a session

source flow/common/setup.tcl

set corner $::env(FLOW_CORNER)
read_libraries $corner
read_db $build/3_place.odb

# The model is written without port drivers, since a driving cell would be counted into every arc.
rename set_driving_cell flow_set_driving_cell
proc set_driving_cell {args} {}
read_constraints
rename set_driving_cell {}
rename flow_set_driving_cell set_driving_cell

estimate_parasitics -placement
file mkdir $build/abstract
set view [string tolower $corner]
write_timing_model -library_name ${top}_$view $build/abstract/${top}_$view.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/abstract/$top.lef
}
