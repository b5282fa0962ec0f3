# laypnr repairs setup, hold and limits on extracted parasitics, routes each round's edits and
# extracts again, and takes back a round that loses. Its extractions keep faults between a round's
# edits and its route, since the final stage's extraction judges the wires.
repair_routed_timing -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
    -extract_args [concat $extraction -allow_connection_faults] -route_args $routing
