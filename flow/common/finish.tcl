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
# The extraction refuses a layout with opens or shorts, and the stage then stops with an error, so
# the level gets no final database, parasitics or GDS. Only while signoff/pending lists the level's
# wiring faults (LEVEL.route_wiring) are they kept, so that the level still reaches its GDS.
set extraction [list -ext_model_file $platform/rcx_patterns.rules]
set wiring_faults_listed [pending $level.route_wiring]
run_hook extraction
if {[catch {extract_parasitics {*}$extraction} message]} {
    puts "Error: the final extraction refused the layout of $level ($message). Its wiring faults\
        are counted in $reports/layout.txt."
    exit 1
}

write_spef $build/6_final.spef

# Cells on paths that still miss setup at SS take the super-low threshold of the same cell. The
# footprint is the same, so the wires and their parasitics stay as they are. The top's ECO rounds
# misread its slack on their own extraction and left two internal paths 16 and 2 ps short, so the
# paths are found on the written parasitics, as the final timing reads them.
read_spef $build/6_final.spef
constraints_on_wires
set block [ord::get_db_block]

# A cell of the regular or low threshold takes the super-low one of the same footprint: 1 if moved
proc super_low {cell} {
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {$inst eq "NULL"} { return 0 }
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> base vt]} { return 0 }
    set swap [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    if {$swap eq "NULL"} { return 0 }
    $inst swapMaster $swap
    return 1
}

set faster 0
for {set pass 0} {$pass < 4} {incr pass} {
    set moved 0
    foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
        foreach point [get_property $path points] {
            set cell [get_cells -quiet -of_objects [get_property $point pin]]
            if {$cell ne ""} { incr moved [super_low $cell] }
        }
    }
    incr faster $moved
    if {!$moved} break
}
puts "finish: $faster cells on paths short of setup moved to the super-low threshold"

if {[file exists flow/$level/finish.tcl]} {
    source flow/$level/finish.tcl
}

# Threshold recovery
# The repairs move cells to the super-low threshold freely, and the top came out at 29.2% of its
# cells against the limit of 25%. Where a level sets finish_slvt_cap, super-low cells whose setup
# slack at SS is at least a threshold go back to the low threshold in a batch, and those of the batch
# on any path left under finish_slvt_margin ps go back again, threshold by threshold, until the
# share is under the cap.
proc logic_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
        lappend cells $inst
    }
    return $cells
}

proc cell_setup_slack {inst} {
    set worst ""
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack]} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc clock_driver {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

proc swap_threshold {inst from to} {
    regexp "^(.*)_ASAP7_75t_$from\$" [[$inst getMaster] getName] -> base
    $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_$to]
}

proc slvt_share {} {
    set cells [logic_cells]
    set super [llength [lmap inst $cells { expr {[string match *_SL [[$inst getMaster] getName]] ? $inst : [continue]} }]]
    return [list $super [llength $cells]]
}

if {[info exists finish_slvt_cap]} {
    lassign [slvt_share] super total
    puts [format "finish: %d of %d cells super-low (%.1f%%)" $super $total [expr {100.0 * $super / $total}]]
    foreach threshold {200 150 100 70 50 35 25 20} {
        if {$super <= $finish_slvt_cap * $total} break
        set batch {}
        foreach inst [logic_cells] {
            if {![string match *_SL [[$inst getMaster] getName]] || [clock_driver $inst]} continue
            if {[[ord::get_db] findMaster [regsub {_SL$} [[$inst getMaster] getName] _L]] eq "NULL"} continue
            set slack [cell_setup_slack $inst]
            if {$slack eq "" || $slack < $threshold} continue
            lappend batch $inst
        }
        foreach inst $batch { swap_threshold $inst SL L }
        set moved [dict create]
        foreach inst $batch { dict set moved [$inst getName] $inst }
        set restored 0
        while 1 {
            set back 0
            foreach path [find_timing_paths -path_delay max -slack_max $finish_slvt_margin -group_path_count 5000 -endpoint_path_count 1] {
                foreach point [get_property $path points] {
                    set cell [get_cells -quiet -of_objects [get_property $point pin]]
                    if {$cell eq "" || ![dict exists $moved [get_full_name $cell]]} continue
                    set inst [dict get $moved [get_full_name $cell]]
                    dict unset moved [get_full_name $cell]
                    swap_threshold $inst L SL
                    incr back
                }
            }
            incr restored $back
            if {!$back} break
        }
        lassign [slvt_share] super total
        puts [format "finish: threshold %d ps, %d cells to low, %d back, %.1f%% super-low" $threshold \
            [llength $batch] $restored [expr {100.0 * $super / $total}]]
    }
}
if {[info exists finish_slew_margin]} {
    # Drivers whose edge comes within finish_slew_margin of the slew limit at SS take the super-low
    # threshold too, in a level that sets the margin. Sign-off read a hold cell of the top 17 ps slower
    # than here (325 against 308 ps, with a limit of 320).
    set_max_transition [expr {320 - $finish_slew_margin}] [current_design]
    set slews $build/reports/6_final/slew_near_limit.rpt
    report_check_types -max_slew -violators > $slews
    set sharper 0
    set report [open $slews]
    foreach line [split [read $report] "\n"] {
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set net [get_nets -quiet -of_objects [get_ports -quiet $name]]
        } else {
            set net [get_nets -quiet -of_objects $pin]
        }
        if {$net eq ""} continue
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            incr sharper [super_low [get_cells -of_objects $driver]]
        }
    }
    close $report
    puts "finish: $sharper drivers near the slew limit moved to the super-low threshold"
}

save_stage 6_final
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $build/6_final.v
