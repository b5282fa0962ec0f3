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
    set ::session_corners $corners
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

# scan_en in the repairs
# The functional constraints hold scan_en at 0, and repairs leave nets under case analysis alone,
# so its tree would keep the loads of its first buffers and its hold into the scan flops and clock
# gates would go unrepaired. While a repair runs, the case is lifted and scan_en is timed as the
# shift constraints time it, on the functional clock: setup over the whole functional cycles that
# fit in a shift cycle (4 of 952 ps), with the latest input delay cut by what those cycles lack of
# the shift period (192 ps), and hold at the launching edge, so both checks equal shift mode's.
proc scan_enable_as_data {} {
    global level
    set sdc constraints/$level.shift.sdc
    set file [open $sdc]
    set text [read $file]
    close $file
    if {![regexp {create_clock -name clk -period ([0-9.]+)} $text -> shift_period]} {
        error "scan_enable_as_data: no shift clock in $sdc"
    }
    foreach side {max min} {
        set pattern [format {set_input_delay \{\*\}\$outside -%s ([0-9.]+) \[get_ports scan_en\]} $side]
        if {![regexp $pattern $text -> delay($side)]} {
            error "scan_enable_as_data: no -$side input delay of scan_en in $sdc"
        }
    }
    set period [get_property [get_clocks clk] period]
    set cycles [expr {int($shift_period / $period)}]
    set port [get_ports scan_en]
    unset_case_analysis $port
    set outside [at_mean_arrival clk]
    set_input_delay {*}$outside -max [expr {$delay(max) - ($shift_period - $cycles * $period)}] $port
    set_input_delay {*}$outside -min $delay(min) $port
    set_multicycle_path -setup $cycles -from $port
    set_multicycle_path -hold [expr {$cycles - 1}] -from $port
}

proc scan_enable_held {} {
    set_case_analysis 0 [get_ports scan_en]
}

proc repair_design_with_scan_enable {} {
    scan_enable_as_data
    repair_design
    scan_enable_held
}

# 1 where signoff/pending lists the key (LEVEL.CHECK)
proc pending {key} {
    set file [open signoff/pending]
    set rows [read $file]
    close $file
    foreach row [split $rows \n] {
        if {[lindex $row 0] eq $key} { return 1 }
    }
    return 0
}

# A hook runs at global level, so it sees and sets the stage's own variables.
proc run_hook {name} {
    set hook $::env(FLOW_HOOKS)/$name.tcl
    if {[file exists $hook]} {
        uplevel #0 [list source $hook]
    }
}

# Port budgets count from the register nearest the mean clock arrival, which the constraints choose
# as they are read (specification, Partition budgets). Read before any parasitics, they chose one
# that the wires put elsewhere: on the timer's routed layout a register 56 ps before the mean, which
# made its output ports look 18 ps shorter of setup than sign-off, which reads its parasitics
# first, found them. A stage reads them again once the wires are estimated or extracted.
proc constraints_on_wires {} {
    read_constraints
    hold_partitions_to_budgets
}

proc load_stage {stage {corners SS}} {
    global build
    read_libraries $corners
    read_db $build/$stage.odb
    read_constraints
    hold_partitions_to_budgets
}

# Partition budgets at the level above
# A partition's views time whole paths through it, so the repairs of the level above would let its
# own wires take what a partition's budgets keep for the partition. Every data input of a placed
# partition is therefore given, as its setup check from the partition's clock pin, the rest of the
# period after the latest arrival that the partition's own constraints allow there at SS, and as
# its hold check the earliest arrival that they allow at FF (both written with its views), the
# first budget_margin ps stricter and the second budget_hold_margin ps. A pin keeps its view's own check where that is the stricter. The
# final timing and the views read the constraints without this.
proc hold_partitions_to_budgets {} {
    global level
    if {![info exists ::budget_margin]} return
    set sdc [open constraints/$level.func.sdc]
    set text [read $sdc]
    close $sdc
    foreach check {setup hold} {
        if {![regexp "set_clock_uncertainty -$check (\[0-9.\]+)" $text -> uncertainty($check)]} {
            error "hold_partitions_to_budgets: no $check uncertainty in constraints/$level.func.sdc"
        }
    }
    # With several corners loaded, setup goes to the slow one and hold to the fast one.
    set several [expr {[llength $::session_corners] > 1}]
    if {"SS" in $::session_corners} {
        assign_budget_checks setup [expr {$several ? {-corner ss} : {}}] budgets {
            $period - $uncertainty(setup) - $arrival - $::budget_margin
        }
        hold_scan_enable_to_budgets [expr {$several ? {-corner ss} : {}}] $uncertainty(setup)
    }
    if {"FF" in $::session_corners} {
        assign_budget_checks hold [expr {$several ? {-corner ff} : {}}] hold_budgets {
            $arrival - $uncertainty(hold) + $::budget_hold_margin
        }
    }
}

# scan_en of every placed partition, held to the latest arrival that the partition's shift
# constraints allow, while the repairs time scan_en as data. Those repairs count shift cycles of
# the functional clock (scan_enable_as_data), so the check takes the shift period as the period.
# Without it the top's tree reached the timer's scan_en 191.5 ps after its budget.
proc hold_scan_enable_to_budgets {scope uncertainty} {
    global macro_views
    foreach {lef lib} $macro_views {
        set partition [file rootname [file tail $lef]]
        set file [open constraints/$partition.shift.sdc]
        set text [read $file]
        close $file
        if {![regexp {create_clock -name clk -period ([0-9.]+)} $text -> period] ||
            ![regexp {set_input_delay \{\*\}\$outside -max ([0-9.]+) \[get_ports scan_en\]} $text -> delay]} {
            error "hold_scan_enable_to_budgets: no shift period or scan_en delay in constraints/$partition.shift.sdc"
        }
        set file [open [file dirname $lef]/${partition}_budgets.txt]
        set clock ""
        foreach line [split [read $file] \n] {
            if {[lindex $line 0] eq "clock"} { set clock [lindex $line 1] }
        }
        close $file
        if {$clock eq ""} { error "hold_scan_enable_to_budgets: no clock line for $partition" }
        set check [expr {$period - $uncertainty - ($clock + $delay) - $::budget_margin}]
        set held 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getName] ne $partition} continue
            set_assigned_check -setup {*}$scope -from [get_pins [$inst getName]/clk] \
                -to [get_pins [$inst getName]/scan_en] $check
            incr held
        }
        puts "budgets: scan_en of $held $partition instances held to [format %.1f [expr {$clock + $delay}]] ps in shift mode"
    }
}

# Checks of one kind on every placed partition's inputs, from the file NAME_SUFFIX.txt written with
# each partition's views; value is an expression of period, arrival and uncertainty
proc assign_budget_checks {check scope suffix value} {
    global macro_views
    upvar uncertainty uncertainty
    set budgets {}
    foreach {lef lib} $macro_views {
        set partition [file rootname [file tail $lef]]
        set file [open [file dirname $lef]/${partition}_$suffix.txt]
        set pins {}
        foreach line [split [read $file] \n] {
            switch -- [lindex $line 0] {
                period { set period [lindex $line 1] }
                input { dict set pins [lindex $line 1] [lindex $line 2] }
            }
        }
        close $file
        dict set budgets $partition [lmap {pin arrival} $pins { list $pin [expr $value] }]
    }
    set checks {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $budgets $master]} continue
        foreach item [dict get $budgets $master] {
            lassign $item pin required
            lappend checks [list [$inst getName] [get_pins "[$inst getName]/$pin"] $required]
        }
    }
    # A check that came out looser than the view's own is set back to the view's, which the change
    # in slack gives: slack falls as a setup or hold check grows.
    set property [expr {$check eq "setup" ? "slack_max" : "slack_min"}]
    set before [lmap item $checks { get_property [lindex $item 1] $property }]
    foreach item $checks {
        lassign $item inst pin required
        set_assigned_check -$check {*}$scope -from [get_pins $inst/clk] -to $pin $required
    }
    set kept 0
    set held 0
    foreach item $checks slack $before {
        lassign $item inst pin required
        if {![string is double -strict $slack] || abs($slack) > 1e20} continue
        set after [get_property $pin $property]
        if {$after > $slack} {
            set_assigned_check -$check {*}$scope -from [get_pins $inst/clk] -to $pin [expr {$required + $after - $slack}]
            incr kept
        } else {
            incr held
        }
    }
    puts "budgets: $held partition inputs held to their $check budgets, $kept keep their views' stricter checks"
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
