set platform $::env(PLATFORM_DIR)
set flow_dir [file dirname [file normalize [info script]]]
set out $::env(FLOW_OUT)
set design $::env(DESIGN)
set sdc_file $::env(SDC_FILE)

set_thread_count $::env(NUM_THREADS)

# LIBRARIES
# Slow corner for setup, fast corner for hold. The buffer macro has a typical view only, used at both. A timing
# view is written in a session that holds its own corner alone, so that no delay of the other corner leaks in.
set corners {ss SS ff FF}
if {[info exists ::env(VIEW_CORNER)]} {
    set corners [list $::env(VIEW_CORNER) [string toupper $::env(VIEW_CORNER)]]
}
# The ECO stage also loads the typical corner, at which sign-off judges the slew at clock pins.
if {[info exists ::typical_corner]} {
    lappend corners tt TT
}
define_corners {*}[dict keys $corners]

set lib_dir $platform/lib/NLDM
foreach {corner pvt} $corners {
    foreach vt {LVT RVT SLVT} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${pvt}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${pvt}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${pvt}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${pvt}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${pvt}_nldm_220123.lib
    }
    read_liberty -corner $corner $lib_dir/fakeregfile_64x64.lib
}

set lef_files [list \
    $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeregfile_64x64.lef]

# Cells that crowd the lowest metal, and scan and gate cells that only the scan step puts in.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF* ICGx*DC*}

# Hold repair may use the kit's delay cells, which the bar on the cells above keeps from every other repair. One
# delay cell pads a path as far as two or three of the smallest buffers, in about the area of one.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

proc repair_hold {margin} {
    global hold_cells dont_use
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $margin
    set_dont_use $dont_use
}

# Filler cells in every threshold flavour, since each flavour has its own implant layer and a row mixes them.
set fillers {}
foreach vt {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# STAGES
# A stage starts from the netlist (floorplan) or from the database of the stage before.
proc load_stage {stage} {
    global out lef_files sdc_file platform dont_use
    if {$stage eq "netlist"} {
        foreach lef $lef_files {
            read_lef $lef
        }
        read_verilog $::env(NETLIST)
        link_design $::env(DESIGN)
    } else {
        read_db $out/$stage.odb
    }
    if {![info exists ::sdc_mode]} {
        set ::sdc_mode implement
    }
    read_sdc $sdc_file
    source $platform/setRC.tcl
    set_dont_use $dont_use
}

proc save_stage {stage} {
    global out
    write_db $out/$stage.odb
}

proc report_stage {stage} {
    global out
    set report $out/$stage.timing.txt
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $report
    report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
    report_worst_slack -max -digits 1 >> $report
    report_worst_slack -min -digits 1 >> $report
    report_tns -digits 1 >> $report
    report_design_area >> $report
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "%s: setup %.1f ps, hold %.1f ps" $stage $setup $hold]
}
