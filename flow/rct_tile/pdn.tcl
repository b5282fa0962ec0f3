# Tile power grid, with its supply pins on the M6 straps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The M5 offset keeps every strap clear of the SRAMs' pin edges, where a supply via next to a pin
# wire breaks the M4 spacing rule that the router does not check.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 3.16
# M6 straps every 5.4 um: at 10.8 um the last pair fell 10.8 um short of the north edge of the
# 231.66 um tile, and the rows there dropped 8.75 mV (1.25%) with the straps as ideal supplies.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM rails are horizontal on M4 and meet the core's M5 straps that cross the row.
define_pdn_grid -name sram -macro -cells fakeram_256x128 -halo [list $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}
