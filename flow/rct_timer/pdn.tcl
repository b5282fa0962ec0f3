# Timer power grid, with its supply pins on the M6 straps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7

# The rows beside the register files end at their halo 4.9 um past the last M5 pair, and the far
# end of those M1 and M2 rails drew the worst VSS drop (1.02%). A pair of their own runs just west
# of the halo.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set regfile_west {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
    lappend regfile_west [expr {[[$inst getBBox] xMin] / $dbu}]
}
set core_west [expr {[[$block getCoreArea] xMin] / $dbu}]
set edge_pair [expr {round(([tcl::mathfunc::min {*}$regfile_west] - $macro_halo - 0.9 - $core_west) / 0.048) * 0.048}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $edge_pair -number_of_straps 1
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM rails are horizontal on M4 and meet the core's M5 straps that cross the row.
define_pdn_grid -name sram -macro -cells fakeram_256x128 -halo [list $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

# The register files are only 8.4 um wide, so the core's straps cross them once or twice. Straps of
# their own over each one carry its current down from M6. Straps wider than 0.12 um would take vias
# whose M4 pads on the macros' rails break the M4 width rule, and the offset keeps them clear of the
# register files' pin edges.
define_pdn_grid -name regfile -macro -cells fakeregfile_64x64 -halo [list $macro_halo]
add_pdn_stripe -grid regfile -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}
