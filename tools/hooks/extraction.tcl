# laypnr's extraction refuses a layout with shorts or opens. They are kept as they are, so that a
# level that does not route clean still reaches its final database and GDS, and the router's own
# check of the final wires, which CI reads, reports them.
lappend extraction -allow_connection_faults
# laypnr hands an extraction to the timer at once with -for_timing, where write_spef and read_spef
# would take a file each time (the ECO stage's extract_for_timing).
set timing_extraction [concat $extraction -for_timing]
