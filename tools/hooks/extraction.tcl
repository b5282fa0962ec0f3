# laypnr's extraction refuses a layout with shorts or opens. The final extraction keeps that
# refusal, unless signoff/pending lists the level's wiring faults (wiring_faults_listed, set by the
# final stage).
if {[info exists wiring_faults_listed] && $wiring_faults_listed} {
    lappend extraction -allow_connection_faults
}
# laypnr hands an extraction to the timer at once with -for_timing, where write_spef and read_spef
# would take a file each time (the ECO stage's extract_for_timing). Faults of the layout only warn
# there.
set timing_extraction [concat $extraction -for_timing]
