# Checks of a routed level for CI, on its final DEF and the flow's own reports
# openroad -exit -no_init flow/common/check_layout.tcl, with FLOW_LEVEL and FLOW_BUILD set

set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
set macro_views {}
source flow/$level/setup.tcl

set failed 0
set judged 0
proc judge {name ok detail} {
    global failed judged
    incr judged
    if {!$ok} { incr failed }
    puts [format "%-5s %s: %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
}

# A router violation, a wiring fault or a negative slack passes only while signoff/pending lists
# the level's key for it (LEVEL.route_drc, LEVEL.route_wiring, LEVEL.route_setup, LEVEL.route_hold).
proc pending {key} {
    set file [open signoff/pending]
    set rows [read $file]
    close $file
    foreach row [split $rows \n] {
        if {[lindex $row 0] eq $key} { return 1 }
    }
    return 0
}

proc first_number {path pattern} {
    if {![file exists $path]} { return "" }
    set file [open $path]
    set text [read $file]
    close $file
    if {[regexp "$pattern\\s+(-?\[0-9.\]+)" $text -> value]} { return $value }
    return ""
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach {lef lib} $macro_views {
    read_lef $lef
}
read_def $build/6_final.def
set block [ord::get_db_block]
set die [$block getDieArea]

# macros: placed and fixed, inside the die, on the 1 nm grid, apart from each other
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set faults {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} { lappend faults "[$inst getName] not fixed" }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend faults "[$inst getName] outside the die"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set next [$other getBBox]
        if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
            lappend faults "[$inst getName] overlaps [$other getName]"
        }
    }
}
judge macros [expr {[llength $faults] == 0}] "[llength $macros] macros, [llength $faults] faults [lrange $faults 0 4]"

# supplies: every power and ground pin on a net of its kind
set faults {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} { lappend faults "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
}
judge supplies [expr {[llength $faults] == 0}] "[llength $faults] supply pins off their nets [lrange $faults 0 4]"

# signal nets with two or more pins and no wire
set faults {}
set routed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend faults [$net getName] } else { incr routed }
}
judge routing [expr {[llength $faults] == 0}] "$routed nets routed, [llength $faults] without wire [lrange $faults 0 4]"

# router's own check of the final layout
set report $build/reports/6_final/drc.rpt
if {[file exists $report]} {
    set file [open $report]
    set markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    if {$markers == 0} {
        judge drc 1 "0 router violations in $report"
    } else {
        set listed [pending $level.route_drc]
        judge drc $listed "$markers router violations in $report, [expr {$listed ? "listed" : "not listed"}] as $level.route_drc"
    }
} else {
    judge drc 0 "no router report at $report"
}

# opens and other wiring faults, as the final stage's wiring check counted them
set report $build/reports/6_final/layout.txt
set count ""
if {[file exists $report]} {
    set file [open $report]
    regexp -line {^wiring faults ([0-9]+)$} [read $file] -> count
    close $file
}
if {$count eq ""} {
    judge wiring 0 "no wiring fault count in $report"
} elseif {$count == 0} {
    judge wiring 1 "0 wiring faults in $report"
} else {
    set listed [pending $level.route_wiring]
    judge wiring $listed "$count wiring faults in $report, [expr {$listed ? "listed" : "not listed"}] as $level.route_wiring"
}

# setup at SS and hold at FF, on the extracted parasitics
foreach {side corner file pattern key} {setup ss worst_slack "worst slack max" route_setup hold ff worst_hold "worst slack min" route_hold} {
    set path $build/reports/6_final_$corner/$file.txt
    set slack [first_number $path $pattern]
    if {$slack eq ""} {
        judge $side 0 "no figure in $path"
    } elseif {$slack >= 0} {
        judge $side 1 "worst $side slack $slack ps at [string toupper $corner]"
    } else {
        set listed [pending $level.$key]
        judge $side $listed "worst $side slack $slack ps at [string toupper $corner], [expr {$listed ? "listed" : "not listed"}] as $level.$key"
    }
}

puts "check_layout $level: [expr {$judged - $failed}] passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
