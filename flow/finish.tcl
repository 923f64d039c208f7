# FINISH_STEP picks views (DEF, netlist, SPEF, LEF), sdc (the constraints of SDC_MODE), timing (the Liberty view of
# VIEW_CORNER) or picture (run in openroad, which draws). Each SDC and each Liberty view has a session of its own.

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
    save_image -width 400 $out/${design}.png
    gui::hide
    exit
}

set ::clock_tree_built 1
set rules $platform/rcx_patterns.rules

if {$finish_step eq "sdc"} {
    set ::sdc_mode $::env(SDC_MODE)
    load_stage eco
    set_propagated_clock [all_clocks]
    write_sdc $out/${design}_$::sdc_mode.sdc
    exit
}

if {$finish_step eq "timing"} {
    # The model writer keeps an exception that has only -from and drops one with -to or -through. From the sign-off
    # constraints rst_reg_n lost its hold arcs that way, and scan_en all its arcs to case analysis, so the view has
    # constraints of its own that time every port as a plain budget.
    set sdc_file $::env(VIEW_SDC_FILE)
    load_stage eco
    set_propagated_clock [all_clocks]
    extract_parasitics -for_timing -ext_model_file $rules
    set view_corner $::env(VIEW_CORNER)
    # A grade whose views form a library of their own names it in VIEW_LIBRARY; the cell stays the design's.
    set view_library $design
    if {[info exists ::env(VIEW_LIBRARY)]} {
        set view_library $::env(VIEW_LIBRARY)
    }
    write_timing_model -corner $view_corner -library_name ${view_library}_$view_corner $out/${design}_$view_corner.lib
    exit
}

# VIEWS
set ::sdc_mode func
load_stage eco
set_propagated_clock [all_clocks]

write_def $out/final.def
write_verilog $out/${design}.v

# The kit has one set of extraction rules, so both corners' SPEF come from one extraction.
extract_parasitics -ext_model_file $rules
foreach corner {ss ff} {
    write_spef $out/${design}_$corner.spef
    read_spef -corner $corner $out/${design}_$corner.spef
}

# ABSTRACT
# The abstract writer merges the block's M7 shapes, the routing obstructions among them, into one blockage over
# the die. M7 is written anew: blocked between the reserved tracks, and open on each reserved track and its
# spacing, so that the top sees the tracks that it may use. M1 to M6 are blocked over the whole die rather than
# shape by shape, so that a metal-only ECO leaves the abstract as it was. The pin layers stop 0.1 um short of the
# edges that hold their pins, as the kit's memory abstracts do, so that the pins stay open to the top's router.
# The threshold-voltage implant layers are blocked over the die too, since their shapes follow each cell's
# flavour, so that the 4-lane grades, which differ in their cells' flavours, share one abstract.
write_abstract_lef $out/${design}.lef

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set m7 [[ord::get_db_tech] findLayer M7]
set reserved [lmap {x free1 free2} [[$block findTrackGrid $m7] getGridX] {set x}]
set clearance [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
set die [$block getDieArea]

set edges [list [$die xMin]]
foreach x $reserved {
    if {$x eq ""} continue
    lappend edges [expr {$x - $clearance}] [expr {$x + $clearance}]
}
lappend edges [$die xMax]
set m7_rects {}
foreach {left right} $edges {
    if {$right > $left} {
        lappend m7_rects [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {double($left) / $dbu}] \
            [expr {double([$die yMin]) / $dbu}] [expr {double($right) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
    }
}

set die_x0 [expr {double([$die xMin]) / $dbu}]
set die_y0 [expr {double([$die yMin]) / $dbu}]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]
set pin_clearance 0.1
set whole_layers [dict create \
    M1 [list $die_x0 $die_y0 $die_x1 $die_y1] \
    M2 [list $die_x0 $die_y0 $die_x1 $die_y1] \
    M3 [list $die_x0 $die_y0 $die_x1 $die_y1] \
    M4 [list [expr {$die_x0 + $pin_clearance}] $die_y0 [expr {$die_x1 - $pin_clearance}] $die_y1] \
    M5 [list $die_x0 [expr {$die_y0 + $pin_clearance}] $die_x1 [expr {$die_y1 - $pin_clearance}]] \
    M6 [list $die_x0 $die_y0 $die_x1 $die_y1]]
foreach implant {LVTN LVTP RVTN RVTP SLVTN SLVTP} {
    dict set whole_layers $implant [list $die_x0 $die_y0 $die_x1 $die_y1]
}

set file [open $out/${design}.lef]
set lines [split [read $file] "\n"]
close $file
set written {}
set layer ""
set in_obstruction 0
set m7_written 0
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        lappend written $line
        if {$layer eq "M7"} {
            lappend written {*}$m7_rects
            set m7_written 1
        }
        if {[dict exists $whole_layers $layer]} {
            lappend written [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}[dict get $whole_layers $layer]]
        }
        continue
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
        if {!$m7_written} {
            lappend written "    LAYER M7 ;" {*}$m7_rects
            set m7_written 1
        }
        set in_obstruction 0
        set layer ""
    }
    if {$in_obstruction && ($layer eq "M7" || [dict exists $whole_layers $layer]) && [regexp {^\s*RECT} $line]} continue
    lappend written $line
}
set file [open $out/${design}.lef w]
puts -nonewline $file [join $written "\n"]
close $file
puts "finish: M7 of the abstract open on [llength $reserved] reserved tracks, blocked in [llength $m7_rects] strips"
puts "finish: [join [dict keys $whole_layers] {, }] of the abstract blocked over the die"

report_stage final
