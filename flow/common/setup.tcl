# Settings and procedures shared by every stage

set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
set_thread_count $::env(FLOW_THREADS)

# partition views and macros of each level
set macro_views {}
source flow/$level/setup.tcl

proc read_libraries {{corners SS}} {
    global platform nldm macro_views
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L SL R} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach {lef lib} $macro_views {
        read_lef $lef
    }

    # With more than one corner each library goes to its own, so that repairs see setup at SS and
    # hold at FF in one session.
    set scoped [expr {[llength $corners] > 1}]
    if {$scoped} {
        define_corners {*}[string tolower $corners]
    }
    foreach corner $corners {
        set scope [expr {$scoped ? [list -corner [string tolower $corner]] : {}}]
        foreach vt {LVT SLVT RVT} {
            # The fast corner has a later release of the RVT gates, which the platform does not use.
            foreach {group release} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
                read_liberty {*}$scope $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib.gz
            }
            read_liberty {*}$scope $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        }
        foreach {lef lib} $macro_views {
            read_liberty {*}$scope [string map [list %corner [string tolower $corner]] $lib]
        }
    }

    # Cells kept out as in synthesis: the smallest drives, which crowd the pins, and sequential
    # cells that scan or the clock tree place on purpose.
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}
}

# The platform's delay cells, kept out with the other small drives, pad hold paths from the clock
# tree on, where each does the work of two or three buffers.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

proc read_constraints {{mode func}} {
    global level platform
    read_sdc constraints/$level.$mode.sdc
    source $platform/setRC.tcl
    run_hook constraints
}

# Repairs leave nets under case analysis alone, so scan_en, which the functional constraints hold
# at 0, would keep the loads of its first buffers. The case is lifted for the call, and scan_en
# gets a buffer tree that meets the slew limit at its scan flops and clock gates.
proc repair_design_with_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    repair_design
    set_case_analysis 0 [get_ports scan_en]
}

# A hook runs at global level, so it sees and sets the stage's own variables.
proc run_hook {name} {
    set hook $::env(FLOW_HOOKS)/$name.tcl
    if {[file exists $hook]} {
        uplevel #0 [list source $hook]
    }
}

proc load_stage {stage {corners SS}} {
    global build
    read_libraries $corners
    read_db $build/$stage.odb
    read_constraints
}

proc save_stage {stage} {
    global build
    write_db $build/$stage.odb
    write_def $build/$stage.def
}

# Timing and area summary of a stage, in the stage's report folder
proc report_stage {stage} {
    global build
    set reports $build/reports/$stage
    file mkdir $reports
    report_wns > $reports/wns.txt
    report_tns > $reports/tns.txt
    report_worst_slack -max > $reports/worst_slack.txt
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $reports/setup_paths.txt
    report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold_paths.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
    report_design_area > $reports/area.txt
    report_cell_usage > $reports/cells.txt
    set summary {}
    foreach name {wns tns area} {
        set file [open $reports/$name.txt]
        lappend summary [string trim [read $file]]
        close $file
    }
    puts "$stage: [join $summary {, }]"
}
