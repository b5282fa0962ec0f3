# Synthesis of one level: gatesyn tools/synth.tcl LEVEL OUT_DIR
# Sources, black boxes and extra Liberty views come from SYNTH_FILES, SYNTH_BLACKBOXES and SYNTH_LIBS.

lassign $argv level out
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
file mkdir $out

# slow corner, LVT first for the units, then SLVT and RVT
foreach vt {LVT SLVT RVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach view $::env(SYNTH_LIBS) {
    read_liberty $view
}

# wires of the technology, as in layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_64x64.lef
flow_source $platform/setRC.tcl

# cells
# Scan flops come in after the floorplan, so only flops with a scan twin (DFFHQN) may be used.
# Latches, asynchronous flops and the smallest drive strengths stay out as in the platform.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}
unset_dont_use ICGx1_ASAP7_75t_L
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# sources
set blackboxes {}
foreach box $::env(SYNTH_BLACKBOXES) {
    lappend blackboxes -blackbox $box
}
# Tables such as the dispatcher's join table are registers by design.
set_memory_limit 65536
read_rtl -top $level -include rtl/common {*}$blackboxes {*}$::env(SYNTH_FILES)

# registers as written, so the sign-off RTL check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Enables become clock gates, whose test pins scan ties to scan_en after the floorplan.
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 8

set_thread_count $::env(SYNTH_THREADS)
read_sdc -read_dir /opt/signoff constraints/$level.func.sdc

synthesize -stages $out/stages
write_hints $out/hints

write_netlist $out/$level.v
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_cell_usage -flat > $out/cells.txt
