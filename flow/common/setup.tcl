# Settings and procedures shared by every stage

set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
set_thread_count $::env(FLOW_THREADS)

# partition views and macros of each level
set macro_views {}
source flow/$level/setup.tcl

proc read_libraries {{corner SS}} {
    global platform nldm macro_views
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L SL R} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach vt {LVT SLVT RVT} {
        foreach group {INVBUF SIMPLE AO OA} {
            read_liberty [glob $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]
        }
        read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach {lef lib} $macro_views {
        read_lef $lef
        read_liberty [string map [list %corner [string tolower $corner]] $lib]
    }

    # Cells kept out as in synthesis: the smallest drives, which crowd the pins, and sequential
    # cells that scan or the clock tree place on purpose.
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}
}

proc read_constraints {{mode func}} {
    global level platform
    read_sdc constraints/$level.$mode.sdc
    source $platform/setRC.tcl
    run_hook constraints
}

# A hook runs at global level, so it sees and sets the stage's own variables.
proc run_hook {name} {
    set hook $::env(FLOW_HOOKS)/$name.tcl
    if {[file exists $hook]} {
        uplevel #0 [list source $hook]
    }
}

proc load_stage {stage} {
    global build
    read_libraries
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
