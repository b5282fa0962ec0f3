# Flat timing of the assembled block, one corner and mode a session

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
set threads [expr {[info exists ::env(FLAT_THREADS)] ? $::env(FLAT_THREADS) : 4}]
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out
set_thread_count $threads

# cell and macro views
foreach vt {LVT SLVT RVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]
    }
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $nldm/fakeram_256x128.lib
read_liberty $nldm/fakeregfile_64x64.lib

# Every level's final netlist, with the partitions as modules rather than timing views
foreach level {rct_tile rct_timer rct_top} {
    set netlist $::env(FLAT_NETLIST_$level)
    if {![file exists $netlist]} {
        error "no final netlist for $level at $netlist"
    }
    read_verilog $netlist
}
link_design rct_top

# The port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc constraints/rct_top.$mode.sdc
set_propagated_clock [all_clocks]

# The macros have only a typical view, as inside their partitions.
set macros [get_cells -hierarchical -filter "ref_name =~ fake*"]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros
set_timing_derate -late -cell_check 1.10 $macros

# parasitics of the top and of each partition instance
set partitions {u_tile_a0 rct_tile u_tile_a1 rct_tile u_tile_b0 rct_tile u_tile_b1 rct_tile u_timer rct_timer}
read_spef $::env(FLAT_SPEF_rct_top)
foreach {instance level} $partitions {
    read_spef -path $instance $::env(FLAT_SPEF_$level)
}
report_parasitic_annotation -report_unannotated > $out/annotation.txt

# whole block
set report [open $out/summary.txt w]
puts $report "corner $corner mode $mode"
puts $report "setup_wns_ps [format %.1f [worst_slack -max]]"
puts $report "setup_tns_ps [format %.1f [total_negative_slack -max]]"
puts $report "hold_wns_ps [format %.1f [worst_slack -min]]"
puts $report "hold_tns_ps [format %.1f [total_negative_slack -min]]"

# Paths inside each partition and across its edge, against the partition's own run. A path
# across the edge is the one that the port budgets split.
set register_inputs [all_registers -data_pins]
foreach {instance level} $partitions {
    set pins [get_pins $instance/*]
    set inside {}
    foreach pin $register_inputs {
        if {[string match $instance/* [get_full_name $pin]]} {
            lappend inside $pin
        }
    }
    foreach delay {max min} {
        set across [lindex [find_timing_paths -through $pins -path_delay $delay -sort_by_slack] 0]
        set within [lindex [find_timing_paths -to $inside -path_delay $delay -sort_by_slack] 0]
        foreach {name path} [list across $across within $within] {
            if {$path eq ""} {
                error "$instance: no $delay path $name its edge"
            }
            puts $report [format "%s %s %s_ps %.1f" $instance $name $delay [get_property $path slack]]
        }
    }
}
close $report

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out/setup_paths.txt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out/hold_paths.txt
report_clock_skew > $out/skew.txt
puts [read [open $out/summary.txt]]
