set typical_corner 1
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
    foreach corner [dict keys $corners] {
        read_spef -corner $corner [file join $::env(ECO_SPEF_DIR) [string toupper $corner].spef]
    }
} else {
    extract_parasitics -for_timing -ext_model_file $rules
}
report_stage route_extracted

# CLOCK PIN SLEW
# Sign-off holds the slew at every clock pin to 60 ps at the typical corner. Every leaf driver whose worst sink
# passes 54 ps there is sized up before the wires are redone, so the routed tree keeps 6 ps of margin.
set clock_slew_limit 60.0
set clock_slew_target 54.0
set tree_flavour L
if {[info exists ::env(CTS_BUFFER_FLAVOUR)]} {
    set tree_flavour $::env(CTS_BUFFER_FLAVOUR)
}
set clock_buffers [lmap size {4 8 12 16f 24} {set name BUFx${size}_ASAP7_75t_$tree_flavour}]

# Worst typical-corner slew at the pins that each clock net driver feeds, from the clock ports through the tree's
# buffers, inverters and gates.
proc clock_pin_slews {} {
    set block [ord::get_db_block]
    set worst {}
    set nets [lmap port {clk_core clk_reg} {[$block findBTerm $port] getNet}]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [[$iterm getInst] getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
            sta::redirect_string_begin
            report_slews -corner tt [get_pins $pin_name]
            set text [sta::redirect_string_end]
            if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall]} {
                error "eco: no typical-corner slew at $pin_name"
            }
            set slew [expr {max($rise, $fall)}]
            if {![dict exists $worst $driver] || $slew > [lindex [dict get $worst $driver] 0]} {
                dict set worst $driver [list $slew $pin_name]
            }
            if {[regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $worst
}

# REPAIR ROUND
# Fillers come out so that repair can size and buffer in place, then every net whose pins changed is routed anew.
remove_fillers
global_route -start_incremental
set block [ord::get_db_block]
set db [ord::get_db]
set slews [clock_pin_slews]
dict for {driver entry} $slews {
    lassign $entry slew pin_name
    if {$slew <= $clock_slew_target} continue
    set inst [$block findInst $driver]
    set position -1
    if {$inst ne "NULL"} {
        set position [lsearch $clock_buffers [[$inst getMaster] getName]]
    }
    if {$position < 0 || $position == [llength $clock_buffers] - 1} {
        puts [format "eco: clock slew %.1f ps at %s, driver %s cannot be sized up" $slew $pin_name $driver]
        continue
    }
    set bigger [lindex $clock_buffers [expr {$position + 1}]]
    $inst swapMaster [$db findMaster $bigger]
    puts [format "eco: clock slew %.1f ps at %s, %s sized up to %s" $slew $pin_name $driver $bigger]
}

repair_design
repair_timing -setup
repair_hold 3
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
if {[info exists ::env(FLOP_BUFFER)]} {
    source $flow_dir/slice_clock_report.tcl
    slice_clock_report $out/eco.slice_clock.txt
    puts [read [open $out/eco.slice_clock.txt]]
} else {
    source $flow_dir/macro_clock_report.tcl
    macro_clock_report $out/eco.macro_clock.txt
    puts [read [open $out/eco.macro_clock.txt]]
}
if {[info exists ::env(MACRO_READ_CLOCK_LEVELS)]} {
    source $flow_dir/read_clock_report.tcl
    read_clock_report $out/eco.read_clock.txt
    puts [read [open $out/eco.read_clock.txt]]
}

set worst_slew 0.0
set worst_pin ""
set over_target 0
dict for {driver entry} [clock_pin_slews] {
    lassign $entry slew pin_name
    if {$slew > $clock_slew_target} {
        incr over_target
    }
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin $pin_name
    }
}
puts [format "eco: worst typical-corner clock pin slew %.1f ps at %s, %d drivers over %.0f ps" \
    $worst_slew $worst_pin $over_target $clock_slew_target]
if {$worst_slew > $clock_slew_limit} {
    error "eco: clock pin slew over the sign-off limit of $clock_slew_limit ps"
}
