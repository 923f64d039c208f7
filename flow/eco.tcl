source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage route
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7

set rules $platform/rcx_patterns.rules

# PARASITICS
# The sign-off run's own extraction (its parasitics folder, SS.spef and FF.spef) is read where ECO_SPEF_DIR names
# it, so that the repair sees the slacks that sign-off saw; otherwise the routed wires are extracted here with the
# same rules.
if {[info exists ::env(ECO_SPEF_DIR)]} {
    foreach corner {ss ff} {
        read_spef -corner $corner [file join $::env(ECO_SPEF_DIR) [string toupper $corner].spef]
    }
} else {
    extract_parasitics -for_timing -ext_model_file $rules
}
report_stage route_extracted

# REPAIR ROUND
# Fillers come out so that repair can size and buffer in place, then every net whose pins changed is routed anew.
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 3
detailed_placement
global_route -end_incremental
filler_placement $fillers
global_connect
detailed_route -output_drc $out/eco.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 0
check_placement -verbose

# The database is written before extraction, which drops the router's patches.
save_stage eco
extract_parasitics -for_timing -ext_model_file $rules
report_stage eco
