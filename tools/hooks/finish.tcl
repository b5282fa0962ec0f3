# laypnr's router checks the final wires against the rules without routing, and its wiring check
# looks for opens and dead ends by metal alone. CI reads both reports (flow/common/check_layout.tcl).
detailed_route -check_only -output_drc $reports/drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $max_layer
set file [open $reports/layout.txt w]
puts $file "wiring faults [check_wiring]"
close $file
