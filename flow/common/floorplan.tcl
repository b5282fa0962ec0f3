# Floorplan stage of every level

source flow/common/setup.tcl
source flow/common/pins.tcl
source flow/common/scan.tcl

read_libraries
read_verilog $build/synth/$top.v
link_design $top
read_constraints

set core [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

source flow/$level/floorplan.tcl
run_hook floorplan

scan_swap_flops

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/$level/pdn.tcl
pdngen
global_connect

# Pins go in once the straps are there, since they keep clear of them.
source flow/$level/pins.tcl

save_stage 2_floorplan
report_stage 2_floorplan
