source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage cts
set_propagated_clock [all_clocks]

# LAYERS
# Signals stay on M2 to M7, clocks start on M4. M8 and M9 carry only the supply.
set_routing_layers -signal M2-M7 -clock M4-M7

# GLOBAL ROUTE
global_route -congestion_iterations 50 -congestion_report_file $out/route.congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
global_route -start_incremental
global_route -end_incremental

# FILL AND DETAILED ROUTE
# Decap and filler cells go in before the wires, so they are routed around.
filler_placement {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R \
    DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
detailed_route -output_drc $out/route.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 0
check_placement -verbose

report_stage route
save_stage route
