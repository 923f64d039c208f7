# Clock arrival at each buffer slice's entry and read flops against the flops of the ungated tree, written to FILE by
# slice_clock_report FILE. The latest arrival of the loaded corners is the slow corner's, the earliest the fast
# corner's. Parasitics must be set first.

source [file join [file dirname [info script]] macro_clock_report.tcl]

proc slice_clock_arrivals {pins} {
    set late {}
    set early {}
    foreach pin $pins {
        set sta_pin [get_pins $pin]
        lappend late [get_property $sta_pin arrival_max_rise]
        lappend early [get_property $sta_pin arrival_min_rise]
    }
    set count [llength $pins]
    list [expr {[tcl::mathop::+ {*}$late] / $count}] [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
        [expr {[tcl::mathop::+ {*}$early] / $count}] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]
}

proc slice_clock_report {file} {
    set block [ord::get_db_block]

    # FLOPS BY GROUP
    set groups {}
    set ungated {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set name [$inst getName]
        if {[regexp {^front\.delay_buffer\.macro\\?\[(\d)\\?\]\.ram\.(entries|read_register)} $name -> slice kind]} {
            dict lappend groups "slice $slice [expr {$kind eq "entries" ? "entries" : "read data"}]" "$name/CLK"
        } elseif {[macro_clock_ungated [[$inst findITerm CLK] getNet]]} {
            lappend ungated "$name/CLK"
        }
    }
    if {[dict size $groups] != 8 || ![llength $ungated]} {
        error "slice_clock_report: expected entry and read flops of 4 slices and an ungated tree"
    }

    set report [open $file w]
    puts $report [format "%-24s %6s %8s %8s %8s %8s %8s %8s %8s %8s" group flops "mean SS" "min SS" "max SS" \
        "diff SS" "mean FF" "min FF" "max FF" "diff FF"]
    lassign [slice_clock_arrivals $ungated] base_late - - base_early
    puts $report [format "%-24s %6d %8.1f %8s %8s %8s %8.1f" "ungated tree" [llength $ungated] $base_late - - - \
        $base_early]
    foreach group [lsort [dict keys $groups]] {
        set pins [dict get $groups $group]
        lassign [slice_clock_arrivals $pins] late late_min late_max early early_min early_max
        puts $report [format "%-24s %6d %8.1f %8.1f %8.1f %+8.1f %8.1f %8.1f %8.1f %+8.1f" $group [llength $pins] \
            $late $late_min $late_max [expr {$late - $base_late}] $early $early_min $early_max \
            [expr {$early - $base_early}]]
    }
    puts $report "clock pin arrivals in ps, diff as the group's mean less the mean of the ungated tree's flops"
    close $report
}
