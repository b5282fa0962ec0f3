# laypnr's extraction refuses a layout with shorts or opens. They are kept as they are, so that a
# level that does not route clean still reaches its final database and GDS, and the router's own
# check of the final wires, which CI reads, reports them.
lappend extraction -allow_connection_faults
