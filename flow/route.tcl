source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage cts
set_propagated_clock [all_clocks]

# LAYERS
# Signals stay on M2 to M7, clocks start on M4. M8 and M9 carry only the supply.
set_routing_layers -signal M2-M7 -clock M4-M7

# GLOBAL ROUTE
global_route -congestion_iterations 50 -congestion_report_file $out/route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route

# REPAIR ON GLOBAL ROUTES
# The session of edits opens before the repairs, so that every net they touch is routed again at its end.
global_route -start_incremental
repair_design
repair_timing -setup
repair_hold 5
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage global_route_repaired

# FILL AND DETAILED ROUTE
# Filler cells go in before the wires, so they are routed around.
filler_placement $fillers
global_connect
detailed_route -output_drc $out/route.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 0
check_placement -verbose

report_stage route
save_stage route
