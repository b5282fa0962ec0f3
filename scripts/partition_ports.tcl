# Slack at every port of a routed partition, timed alone at one corner and mode

set level $::env(PORTS_LEVEL)
set mode $::env(PORTS_MODE)
set corner $::env(PORTS_CORNER)
set out $::env(PORTS_OUT)
set sdc [expr {[info exists ::env(PORTS_SDC)] ? $::env(PORTS_SDC) : "constraints/$level.$mode.sdc"}]
set build build/$level
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# The same library releases as the flow, since FF has a second release of the RVT gates.
foreach vt {LVT SLVT RVT} {
    foreach {group release} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
        read_liberty $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib.gz
    }
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $nldm/fakeram_256x128.lib
if {$level eq "rct_timer"} {
    read_liberty $nldm/fakeregfile_64x64.lib
}

read_verilog $build/6_final.v
link_design $level

# The reference register is picked on extracted wires. The loads that the SDC sets afterwards
# are only timed right once the parasitics are read again.
read_spef $build/6_final.spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef

# each port's worst setup and hold slack in ps, a dash where no timed path passes
proc figure {value} {
    if {![string is double -strict $value] || abs($value) > 1e20} { return - }
    format %.1f $value
}
set file [open $out w]
puts $file "corner $corner mode $mode constraints $sdc"
puts $file [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $file [format "hold_wns_ps %.1f" [worst_slack -min]]
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {clk scan_en}} continue
    set direction [expr {[get_property $port direction] eq "input" ? "in" : "out"}]
    set values {}
    foreach delay {max min} {
        set slacks [lmap edge {rise fall} { figure [get_property $port slack_${delay}_$edge] }]
        set slacks [lsearch -all -inline -not $slacks -]
        lappend values [expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "-"}]
    }
    puts $file [list port $name $direction {*}$values]
}
close $file
puts "partition_ports $level $mode $corner: [llength [get_ports *]] ports written to $out"
