source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage route
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set rules $platform/rcx_patterns.rules

# EXTRACTED TIMING
extract_parasitics -ext_model_file $rules
report_stage route_extracted

# REPAIR ROUND
# Fillers come out so that repair can size and buffer in place, then every net whose pins changed is routed anew.
remove_fillers
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental
filler_placement {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R \
    DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
detailed_route -output_drc $out/eco.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 0
check_placement -verbose

extract_parasitics -ext_model_file $rules
report_stage eco
save_stage eco
