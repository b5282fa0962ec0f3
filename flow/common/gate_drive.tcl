# Clock gates that drive their branch late get a stronger drive

# The repairs on global routes and the legalizing after them can leave a clock gate some tens of
# um from the root buffer of its branch, with only its own drive for that wire. Where the mean
# arrival of a gate's registers falls more than margin ps after the mean of all the level's
# registers, the gate takes the next of the given stronger cells, until it does not or none is
# left. Arrivals come from the parasitics in place; a cell swap keeps every wire, so they are read
# again without a new estimate. Returns the gates changed, with their cells.
source flow/common/clock_balance.tcl

proc strengthen_late_gates {margin cells} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set registers [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "is_register_clock == 1"]
    set mean [mean_arrival [lmap pin $registers { get_full_name $pin }]]
    set changed {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated eq "NULL"} continue
        set pins [register_clock_pins $gated]
        set late [mean_arrival $pins]
        if {$late eq "" || $late - $mean <= $margin} continue
        set before [expr {$late - $mean}]
        set from [[$inst getMaster] getName]
        set at [lsearch -exact $cells $from]
        foreach cell [lrange $cells [expr {$at + 1}] end] {
            $inst swapMaster [$db findMaster $cell]
            set late [mean_arrival $pins]
            if {$late - $mean <= $margin} break
        }
        lappend changed [$inst getName] [[$inst getMaster] getName]
        puts [format "clock: %s %s -> %s, registers %.1f -> %.1f ps after the mean" [$inst getName] $from \
            [[$inst getMaster] getName] $before [expr {$late - $mean}]]
    }
    puts [format "clock: %d clock gates strengthened, registers' mean arrival %.1f ps" \
        [expr {[llength $changed] / 2}] $mean]
    return $changed
}
