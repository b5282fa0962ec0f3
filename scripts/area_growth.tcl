# Cell area of a laid-out level against its synthesized netlist, split by what added it
# openroad -exit -no_init scripts/area_growth.tcl, with CHECK_LEVEL, CHECK_DEF and CHECK_NETLIST set

set level $::env(CHECK_LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
set macro_views {}
source flow/$level/setup.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach {lef lib} $macro_views {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc area_of {master} { expr {[$master getWidth] / $::dbu * [$master getHeight] / $::dbu} }
proc is_buffer {master} { regexp {^(BUF|HB|INV|CKINV)} [$master getName] }

# synthesized cells by instance name, as the layout spells it
set synthesized [dict create]
set synthesized_area 0.0
set netlist [open $::env(CHECK_NETLIST)]
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s+(\w+)\s+(\S+)\s+\($} $line -> master_name name]} continue
    set master [$db findMaster $master_name]
    if {$master eq "NULL" || [$master isBlock]} continue
    set name [string map {\[ \\\[ \] \\\]} [string trimleft $name \\]]
    dict set synthesized $name $master_name
    set synthesized_area [expr {$synthesized_area + [area_of $master]}]
}
close $netlist
if {[dict size $synthesized] == 0} { error "area_growth: no standard cells read from $::env(CHECK_NETLIST)" }

# clock network: buffers and inverters from the clock port on, through the clock gates
set clock_cells [dict create]
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {!([is_buffer $master] || [string match ICG* [$master getName]])} continue
            if {[dict exists $clock_cells [$inst getName]]} continue
            dict set clock_cells [$inst getName] 1
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
            }
        }
    }
    set nets $next
}

# Loads behind a cell's output, through buffers
proc ends_behind {inst} {
    set ends {}
    foreach out [$inst getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
        foreach iterm [[$out getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[is_buffer [$load getMaster]] && ![dict exists $::synthesized [$load getName]]} {
                lappend ends {*}[ends_behind $load]
            } else {
                lappend ends $iterm
            }
        }
    }
    return $ends
}

set causes {scan clock_tree hold_macro hold_other port_buffers other_buffers sizing_and_remap}
set area [dict create]
set count [dict create]
foreach cause $causes {
    dict set area $cause 0.0
    dict set count $cause 0
}
proc add {cause value} {
    dict set ::area $cause [expr {[dict get $::area $cause] + $value}]
    dict incr ::count $cause
}

set final_area 0.0
set kept [dict create]
set prefixes [dict create]
set macro_pins [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    set name [$inst getName]
    set value [area_of $master]
    set final_area [expr {$final_area + $value}]
    if {[dict exists $synthesized $name]} {
        dict set kept $name 1
        set was [$db findMaster [dict get $synthesized $name]]
        set change [expr {$value - [area_of $was]}]
        if {[string match SDF* [$master getName]] && ![string match SDF* [$was getName]]} {
            add scan $change
        } elseif {$change != 0.0} {
            add sizing_and_remap $change
        }
        continue
    }
    regsub {[0-9_].*$} $name {} prefix
    dict incr prefixes $prefix
    if {[dict exists $clock_cells $name] || [string match clkmacro_* $name]} {
        add clock_tree $value
    } elseif {[regexp {^(hold|eco_hold)} $name]} {
        set into_macro 0
        foreach end [ends_behind $inst] {
            if {[[[$end getInst] getMaster] isBlock]} {
                set into_macro 1
                dict set macro_pins "[[$end getInst] getName]/[[$end getMTerm] getName]" 1
            }
        }
        add [expr {$into_macro ? "hold_macro" : "hold_other"}] $value
    } elseif {[regexp {^(input|output)} $name]} {
        add port_buffers $value
    } elseif {[is_buffer $master]} {
        add other_buffers $value
    } else {
        add sizing_and_remap $value
    }
}

# synthesized cells that the layout no longer has, taken out by remapping or by scan
set removed 0
dict for {name master_name} $synthesized {
    if {[dict exists $kept $name]} continue
    add sizing_and_remap [expr {-[area_of [$db findMaster $master_name]]}]
    incr removed
}
if {[dict size $kept] == 0} { error "area_growth: no synthesized cell found in $::env(CHECK_DEF)" }

puts "area_growth $level: [file tail $::env(CHECK_DEF)] against [file tail $::env(CHECK_NETLIST)]"
puts [format "synthesized %10.1f um2, %d cells" $synthesized_area [dict size $synthesized]]
puts [format "laid out    %10.1f um2, growth %+.1f um2 (%+.1f%%)" $final_area \
    [expr {$final_area - $synthesized_area}] [expr {100.0 * ($final_area - $synthesized_area) / $synthesized_area}]]
set total 0.0
foreach cause $causes {
    set value [dict get $area $cause]
    set total [expr {$total + $value}]
    puts [format "%-16s %9.1f um2 %+6.1f%%  %6d cells" $cause $value [expr {100.0 * $value / $synthesized_area}] [dict get $count $cause]]
}
puts [format "sum of causes %12.1f um2" $total]
puts "hold buffers reach [dict size $macro_pins] macro input pins"
puts "removed synthesized cells $removed"
puts "new cells by name: [lsort -stride 2 -index 1 -integer -decreasing $prefixes]"
