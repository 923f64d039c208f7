# Setup timing of a layout at the slow corner, grouped by unit: the worst slack, the total negative slack and the
# failing endpoints of each unit, and the worst path of each unit with its clock arrivals and the share of its data
# delay in each threshold-voltage flavour. The specification's speed-grade budgets start from this report.
# SPEED_MARGIN (ps, 0 when unset) lists the endpoints under that slack instead of the failing ones, so that a
# layout that meets the clock still shows its closest paths by unit.
#
#   SPEED_DEF=final.def SPEED_SPEF=SS.spef SPEED_REPORT=out.txt CORE_PERIOD=800 openroad -no_init -exit flow/speed_report.tcl
#
# with FLOW_OUT, DESIGN, SDC_FILE, PLATFORM_DIR and NUM_THREADS set as for the flow.

set ::env(VIEW_CORNER) ss
source [file join [file dirname [info script]] setup.tcl]
foreach lef $lef_files {
    read_lef $lef
}
read_def $::env(SPEED_DEF)
set ::sdc_mode func
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef -corner ss $::env(SPEED_SPEF)

set report [open $::env(SPEED_REPORT) w]
proc say {text} {
    global report
    puts $report $text
    puts $text
}

# Unit of an instance or pin name: the first level of the hierarchy, and the second inside the datapath front (the
# third inside its lane rows).
proc unit_of {name} {
    set parts [split [string map {\\ ""} $name] .]
    set unit [lindex $parts 0]
    if {$unit eq "front" && [llength $parts] > 2} {
        set unit "front.[regsub {\[[0-9]+\]$} [lindex $parts 1] {[*]}]"
        if {[string match lane_rows* [lindex $parts 1]] && [llength $parts] > 3} {
            append unit ".[lindex $parts 2]"
        }
    }
    return [regsub {\[[0-9]+\]$} $unit {[*]}]
}

# ENDPOINTS
set period [get_property [get_clocks clk_core] period]
say [format "setup at the slow corner, clk_core period %.1f ps, %s" $period $::env(SPEED_DEF)]
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set margin 0.0
if {[info exists ::env(SPEED_MARGIN)]} {
    set margin $::env(SPEED_MARGIN)
}
set tns 0.0
set failing 0
set units {}
foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack >= $margin} continue
    set name [get_full_name $pin]
    set unit [unit_of $name]
    incr failing
    set tns [expr {$tns + $slack}]
    if {![dict exists $units $unit]} {
        dict set units $unit [list 0 0.0 1e30 ""]
    }
    lassign [dict get $units $unit] count unit_tns unit_worst unit_pin
    incr count
    set unit_tns [expr {$unit_tns + $slack}]
    if {$slack < $unit_worst} {
        set unit_worst $slack
        set unit_pin $name
    }
    dict set units $unit [list $count $unit_tns $unit_worst $unit_pin]
}
if {$margin == 0} {
    say [format "worst slack %.1f ps, total negative slack %.1f ns, %d failing endpoints" $worst [expr {$tns / 1000.0}] $failing]
} else {
    say [format "worst slack %.1f ps, %d endpoints under %.1f ps (their slack summed: %.1f ns)" $worst $failing $margin \
        [expr {$tns / 1000.0}]]
}
say ""
say [format "%-28s %9s %9s %10s  %s" unit endpoints "worst ps" "TNS ns" "worst endpoint"]
foreach unit [lsort [dict keys $units]] {
    lassign [dict get $units $unit] count unit_tns unit_worst unit_pin
    say [format "%-28s %9d %9.1f %10.2f  %s" $unit $count $unit_worst [expr {$unit_tns / 1000.0}] $unit_pin]
}

# WORST PATH OF EACH UNIT
# Launch and capture clock arrivals, the reconvergence credit, and the data delay by threshold-voltage flavour.
proc flavour_of {cell} {
    if {[string match *_ASAP7_75t_SL $cell]} { return SLVT }
    if {[string match *_ASAP7_75t_L $cell]} { return LVT }
    if {[string match *_ASAP7_75t_R $cell]} { return RVT }
    return other
}
say ""
say [format "%-28s %8s %8s %8s %8s %6s  %s" unit "slack" launch capture crpr stages "data delay by flavour (ps: LVT RVT SLVT other)"]
foreach unit [lsort [dict keys $units]] {
    set pin [lindex [dict get $units $unit] 3]
    set endpoint [get_pins -quiet $pin]
    if {![llength $endpoint]} {
        set endpoint [get_ports $pin]
    }
    set path [lindex [find_timing_paths -to $endpoint -path_delay max -group_path_count 1] 0]
    set slack [get_property $path slack]
    set launch ""
    set capture ""
    set crpr 0.0
    sta::redirect_string_begin
    report_checks -to $endpoint -path_delay max -format full_clock_expanded -digits 1 -fields {input_pin}
    set text [sta::redirect_string_end]
    regexp {Startpoint: (\S+)} $text -> start
    regexp {Endpoint: (\S+)} $text -> end
    set in_data 0
    set in_capture 0
    set stages 0
    set by {LVT 0.0 RVT 0.0 SLVT 0.0 other 0.0}
    foreach line [split $text "\n"] {
        if {[regexp {clock reconvergence pessimism} $line]} {
            regexp {^\s*(-?[0-9.]+)} $line -> crpr
        }
        if {[regexp {data arrival time} $line]} {
            set in_data 0
            set in_capture 1
            continue
        }
        if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)(?:\s+\((\S+)\))?} $line -> delay time point cell]} continue
        # The launch clock ends at the startpoint's own clock pin, the capture clock at the endpoint's.
        if {!$in_data && !$in_capture} {
            if {[string first "$start/" $point] == 0} {
                set launch $time
                set in_data 1
            }
            continue
        }
        if {$in_data} {
            if {$cell ne "" && [regexp {/(Y|QN|Q|CON|SN|dout\[[0-9]+\])$} $point]} {
                dict set by [flavour_of $cell] [expr {[dict get $by [flavour_of $cell]] + $delay}]
                incr stages
            }
            continue
        }
        if {$in_capture && $capture eq "" && [string first "$end/" $point] == 0} {
            set capture [format %.1f [expr {$time - $period}]]
        }
    }
    say [format "%-28s %8.1f %8s %8s %8.1f %6d  %s; from %s" $unit $slack $launch $capture $crpr $stages \
        [join [lmap {k v} $by {format "%s %.0f" $k $v}] ", "] $start]
}
# CELLS ON THE PATHS UNDER THE BAR
# Every cell whose output lies on a path under the bar (failing, or under SPEED_MARGIN), by flavour, against all
# cells: the cones that threshold-voltage swaps would have to speed up.
set cone {LVT 0 RVT 0 SLVT 0 other 0}
set all {LVT 0 RVT 0 SLVT 0 other 0}
foreach inst [get_cells *] {
    set cell [get_property $inst ref_name]
    if {[string match FILLER* $cell] || [string match TAPCELL* $cell]} continue
    set flavour [flavour_of $cell]
    dict incr all $flavour
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $margin} {
            dict incr cone $flavour
            break
        }
    }
}
set cone_cells [tcl::mathop::+ {*}[dict values $cone]]
set all_cells [tcl::mathop::+ {*}[dict values $all]]
say ""
say [format "cells on paths under %.1f ps: %d of %d (%.1f%%); by flavour %s; all cells by flavour %s" $margin \
    $cone_cells $all_cells [expr {100.0 * $cone_cells / $all_cells}] \
    [join [lmap {k v} $cone {format "%s %d" $k $v}] ", "] [join [lmap {k v} $all {format "%s %d" $k $v}] ", "]]
close $report
