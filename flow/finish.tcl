# FINISH_STEP picks views (DEF, netlist, SPEF, LEF), timing (the Liberty view of VIEW_CORNER, in a session of its
# own) or picture (run in openroad, which draws).

source [file join [file dirname [info script]] setup.tcl]
set finish_step $::env(FINISH_STEP)

if {$finish_step eq "picture"} {
    foreach lef $lef_files {
        read_lef $lef
    }
    read_def $out/final.def
    gui::show "" false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Instances/*" visible true
    save_image -resolution 0.1 $out/cpb.png
    gui::hide
    return
}

set ::clock_tree_built 1
set rules $platform/rcx_patterns.rules

if {$finish_step eq "timing"} {
    # The view is written from constraints without the port drivers, which the instancing level adds itself.
    set ::sdc_no_driver 1
    set ::sdc_mode func
    load_stage eco
    set_propagated_clock [all_clocks]
    extract_parasitics -ext_model_file $rules
    set view_corner $::env(VIEW_CORNER)
    write_timing_model -corner $view_corner -library_name cpb_$view_corner $out/cpb_$view_corner.lib
    return
}

# VIEWS
set ::sdc_mode func
load_stage eco
set_propagated_clock [all_clocks]

write_def $out/final.def
write_verilog $out/cpb.v
write_sdc $out/cpb.sdc
extract_parasitics -ext_model_file $rules
foreach corner {ss ff} {
    write_spef -corner $corner $out/cpb_$corner.spef
}

# The abstract keeps the reserved M7 tracks open, since only the block's own shapes are blocked.
write_abstract_lef $out/cpb.lef
report_stage final
