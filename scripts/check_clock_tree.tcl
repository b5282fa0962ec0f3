# Clock skew and insertion delay at the port registers of a level after its clock tree.
# openroad -exit -no_init scripts/check_clock_tree.tcl, with CHECK_LEVEL, CHECK_DEF, CHECK_FIGURES
# (a folder for the levels' figures) and, where present, CHECK_SPEF.

set level $::env(CHECK_LEVEL)
set figures $::env(CHECK_FIGURES)
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM

# The port budgets count from each level's mean clock arrival and leave only the 30 ps setup
# uncertainty for the clock between two levels. So the port registers of a level stay within 30 ps
# of each other, the partitions' insertion delays agree to 30 ps, and at the top a partition's
# clock pin plus its insertion delay lands within 30 ps of the top's own port registers.
set plan_skew 30.0

source scripts/judge.tcl

# views at the slow corner
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach vt {LVT SLVT RVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set partitions {}
switch $level {
    rct_tile {
        read_lef $platform/lef/fakeram_256x128.lef
        read_liberty $nldm/fakeram_256x128.lib
    }
    rct_timer {
        foreach macro {fakeram_256x128 fakeregfile_64x64} {
            read_lef $platform/lef/$macro.lef
            read_liberty $nldm/$macro.lib
        }
    }
    rct_top {
        foreach partition {rct_tile rct_timer} {
            read_lef build/$partition/abstract/$partition.lef
            read_liberty build/$partition/abstract/${partition}_ss.lib
        }
        set partitions {u_tile_a0 u_tile_a1 u_tile_b0 u_tile_b1 u_timer}
    }
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# functional constraints as after the tree, with propagated clocks
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_SPEF)] && [file exists $::env(CHECK_SPEF)]} {
    read_spef $::env(CHECK_SPEF)
    set wires "parasitics from [file tail $::env(CHECK_SPEF)]"
} else {
    if {[file exists flow/$level/clock.tcl]} { source flow/$level/clock.tcl }
    estimate_parasitics -placement
    set wires "wires estimated from placement"
}

source flow/common/port_registers.tcl
set port_registers [port_registers $block]

# Latency of a clock pin, midway between its early and late arrival
proc latency {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { error "check_clock_tree: no timing pin $name" }
    expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

set own {}
set blocks {}
foreach inst $port_registers {
    if {[$inst getName] in $partitions} { lappend blocks $inst; continue }
    set pin [port_register_clock_pin $inst]
    if {$pin eq "NULL"} { error "check_clock_tree: [$inst getName] has no clock pin" }
    lappend own [list [latency $pin] [$inst getName]]
}
if {[llength $own] == 0} { error "check_clock_tree: no port registers found in $level" }
set own [lsort -real -index 0 $own]
lassign [lindex $own 0] early_latency early_name
lassign [lindex $own end] late_latency late_name
set insertion [expr {[tcl::mathop::+ {*}[lmap item $own { lindex $item 0 }]] / [llength $own]}]
puts "clock of $level from [file tail $::env(CHECK_DEF)], $wires, [llength $own] port registers"

# an ideal clock is no tree
judge clock_tree [expr {$late_latency > 0.0}] "latest port register at [format %.1f $late_latency] ps from the clock pin"

judge port_skew [expr {$late_latency - $early_latency <= $plan_skew}] \
    "port registers from [format %.1f $early_latency] ($early_name) to [format %.1f $late_latency] ps ($late_name),\
 spread [format %.1f [expr {$late_latency - $early_latency}]] ps (plan at most $plan_skew)"

file mkdir $figures
set file [open $figures/$level.txt w]
puts $file "insertion_delay [format %.2f $insertion]"
close $file

proc figure_of {level} {
    set path $::figures/$level.txt
    if {![file exists $path]} { return {} }
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp {insertion_delay ([\d.]+)} $text -> value]} { return {} }
    return $value
}

# The tile goes first, and the timer's run compares the two.
switch $level {
    rct_tile {
        puts "insertion delay [format %.1f $insertion] ps, mean over the port registers (compared in the rct_timer run)"
    }
    rct_timer {
        set tile [figure_of rct_tile]
        if {$tile eq ""} {
            judge insertion_delay 0 "no insertion delay of rct_tile from this run to compare with"
        } else {
            set gap [expr {abs($insertion - $tile)}]
            judge insertion_delay [expr {$gap <= $plan_skew}] \
                "[format %.1f $insertion] ps here, [format %.1f $tile] ps in rct_tile, [format %.1f $gap] ps apart (plan at most $plan_skew)"
        }
    }
    rct_top {
        set gaps {}
        set ok 1
        foreach name $partitions {
            set inst [$block findInst $name]
            set master [[$inst getMaster] getName]
            set inner [figure_of $master]
            if {$inner eq ""} {
                lappend gaps "$name no insertion delay of $master"
                set ok 0
                continue
            }
            set gap [expr {[latency [$inst findITerm clk]] + $inner - $insertion}]
            lappend gaps "$name [format %+.1f $gap]"
            if {abs($gap) > $plan_skew} { set ok 0 }
        }
        judge insertion_delay $ok \
            "partitions' port registers against the top's mean of [format %.1f $insertion] ps: [join $gaps {, }] ps (plan within $plan_skew)"
    }
}

puts "check_clock_tree $level: $passed passed, $failed failed"
if {$failed} { exit 1 }
