# laypnr repairs setup, hold and limits on extracted parasitics, routes each round's edits and
# extracts again, and takes back a round that loses.
repair_routed_timing -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
    -extract_args $extraction -route_args $routing
