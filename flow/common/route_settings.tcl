# Routing settings of every level; a level's own route.tcl adds to them

# Clock nets run from M4 up, where the resistance is a third of M2's.
set clock_min_layer M4

# Share of every layer's tracks kept back from global routing. The platform's 0.25 left the tile
# 5,000 tracks over, where 0.10 left 153 edges just over with free tracks beside them. M5 and up
# carry no cell or SRAM pins and keep back nothing, unless the level's setup says otherwise. With
# 0.10 there too, the tile ended 27 edges one track over in its SRAM channels.
set route_adjustment 0.10
if {![info exists upper_route_adjustment]} {
    set upper_route_adjustment 0.0
}

# The placer's routability passes judge congestion by global routes, so they get the same
# adjustments as the router.
proc set_route_adjustments {} {
    global min_layer max_layer route_adjustment upper_route_adjustment
    set_global_routing_layer_adjustment $min_layer-M4 $route_adjustment
    set_global_routing_layer_adjustment M5-$max_layer $upper_route_adjustment
}

# Fillers of every threshold, since a gap takes the implant of the cells beside it
set filler_cells {}
foreach vt {L SL R} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend filler_cells ${cell}_ASAP7_75t_$vt
    }
}

# hold slack kept in hand (ps) by the repairs on global routes
set hold_margin 5

# ECO round: setup and hold slack aimed at on extracted wires (ps), the buffer for input ports that
# still miss hold, the setup slack that the round at FF wants before adding one (a buffer's delay
# at SS and some margin), and the hold slack that the round at SS keeps at input ports
set eco_setup_margin 5
set eco_hold_margin 2
set eco_port_cell BUFx2_ASAP7_75t_L
set eco_port_setup_margin 40
set eco_port_hold_margin 20

# Port registers' clock arrivals (flow/common/port_clock.tcl): the window in ps at SS that the
# round at SS brings them into, within the clock plan's 30 ps so that the later rounds and the
# final extraction keep them inside it; the buffers that it may add, the sizes that clock buffers
# may take, the largest edge at their clock pins (ps at SS), and the most rounds
set port_clock_window 22
set port_clock_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set port_clock_sizes [concat $port_clock_cells BUFx16f_ASAP7_75t_L]
set port_clock_slew 50
set port_clock_rounds 3
