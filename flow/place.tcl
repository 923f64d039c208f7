source [file join [file dirname [info script]] setup.tcl]
load_stage floorplan

# FIRST PLACEMENT
# The target density of the released grades, unless the block's settings give its own (PLACE_DENSITY).
set density 0.62
if {[info exists ::env(PLACE_DENSITY)]} {
    set density $::env(PLACE_DENSITY)
}
global_placement -timing_driven -routability_driven -density $density

# SCAN CHAINS
set scan_step stitch
source $flow_dir/scan.tcl
global_placement -incremental -density $density

# CHECKS
# Once the chains are stitched, every endpoint needs a constraint, every register a clock, and no loop may be cut by the timer's choice.
with_output_to_variable findings {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
if {[string trim $findings] ne ""} {
    puts $findings
    error "place: the constraints leave paths untimed"
}

# REPAIR
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,clone,split"
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_stage place
save_stage place
write_def $out/place.def
write_verilog $out/place.v
