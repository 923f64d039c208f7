# Arrival of each buffer macro clock pin against its flops, written to FILE by macro_clock_report FILE.
#
# A macro's flops are those of the leaf net nearest its clock pin among the leaves of the ungated tree: a net
# driven by a clock buffer whose loads are flops clocked from clk_core through buffers alone. The latest arrival
# of the loaded corners is the slow corner's, the earliest the fast corner's. Parasitics must be set first.

proc macro_clock_ungated {net} {
    while {1} {
        if {[llength [$net getBTerms]]} {
            return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk_core"}]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
}

proc macro_clock_report {file} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

    # leaf nets of the ungated tree, each with its flops' clock pins and their centre
    set leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set pins {}
        set sx 0
        set sy 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[$inst getMaster] getName]]} {
                lappend pins "[$inst getName]/CLK"
                lassign [$inst getLocation] x y
                incr sx $x
                incr sy $y
            }
        }
        if {![llength $pins] || ![macro_clock_ungated $net]} continue
        set count [llength $pins]
        lappend leaves [list $net $pins [expr {$sx / $count}] [expr {$sy / $count}]]
    }
    if {![llength $leaves]} {
        error "macro_clock_report: no leaf of the ungated tree found"
    }

    set report [open $file w]
    puts $report [format "%-44s %-28s %7s %7s %7s %7s %7s %7s" "macro clock pin (driver)" "nearest leaf net" \
        "pin SS" "flops SS" "diff SS" "pin FF" "flops FF" "diff FF"]
    set rows 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
        foreach pin {wclk rclk} {
            set iterm [$inst findITerm $pin]
            lassign [$iterm getAvgXY] found x y
            set nearest ""
            foreach leaf $leaves {
                set distance [expr {abs([lindex $leaf 2] - $x) + abs([lindex $leaf 3] - $y)}]
                if {$nearest eq "" || $distance < $best} {
                    set nearest $leaf
                    set best $distance
                }
            }
            lassign $nearest net pins
            set late 0.0
            set early 0.0
            foreach flop_pin $pins {
                set sta_pin [get_pins $flop_pin]
                set late [expr {$late + [get_property $sta_pin arrival_max_rise]}]
                set early [expr {$early + [get_property $sta_pin arrival_min_rise]}]
            }
            set late [expr {$late / [llength $pins]}]
            set early [expr {$early / [llength $pins]}]
            set name "[$inst getName]/$pin"
            set sta_pin [get_pins $name]
            set pin_late [get_property $sta_pin arrival_max_rise]
            set pin_early [get_property $sta_pin arrival_min_rise]
            set driver ""
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [[$other getInst] getName]
                }
            }
            puts $report [format "%-44s %-28s %7.1f %7.1f %+7.1f %7.1f %7.1f %+7.1f" \
                "[string map {front.delay_buffer. {} .ram.macro {} \\ {}} $name] ($driver)" [$net getName] \
                $pin_late $late [expr {$pin_late - $late}] $pin_early $early [expr {$pin_early - $early}]]
            incr rows
        }
    }
    puts $report "arrivals in ps, flops as the mean over the nearest leaf net's flops; SS latest, FF earliest"
    close $report
    if {$rows != 8} {
        error "macro_clock_report: expected 8 macro clock pins, found $rows"
    }
}
