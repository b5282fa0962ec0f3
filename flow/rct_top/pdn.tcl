# Top power grid
#
# The top logic has rails on M1 and M2 and straps on M5 and M6 as in the partitions. M7 runs over
# everything and meets the partitions' M6 supply pins in their macro grid. M8 and M9 carry no
# signals, so they take straps of nearly the widest width the rules allow, one pair every 10.8 um,
# and M9 holds the block's supply pins, where the NIC's bumps land.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The M5 straps line up with the timer's own (3.78 um from its origin, every 5.4 um), whose ports
# take every M5 track between them, so the top's wires come down to those ports with no strap in
# the way.
set timer [[ord::get_db_block] findInst u_timer]
set timer_x [expr {[[$timer getBBox] xMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set strap_offset [expr {fmod($timer_x + 3.78 - $core_margin, 5.4)}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 3.6 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 3.6 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays between M6 and M7 stand 34 nm apart where the deck wants 45, and those between
# M8 and M9 break the GDS's wire rules, so both get a cut pitch of their own.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name partitions -macro -cells {rct_tile rct_timer} -halo [list $macro_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
