source [file join [file dirname [info script]] setup.tcl]
load_stage place

set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder would give the buffer macros a tree of their own, clocked well ahead of the flops. Their clock
# pins come off before the tree and go onto the leaf of the nearest flop of the same clock after it.
set macro_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
    foreach pin {wclk rclk} {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        set neighbours {}
        foreach other [$net getITerms] {
            if {[[$other getMTerm] getName] eq "CLK" && [string match SDFH* [[[$other getInst] getMaster] getName]]} {
                lappend neighbours [$other getInst]
            }
        }
        if {![llength $neighbours]} {
            error "cts: no flop shares the clock of [$inst getName]/$pin"
        }
        lappend macro_pins [list $iterm $neighbours]
        $iterm disconnect
    }
}

# TREES
# Both clocks enter at the middle of the south edge. Clock wires are estimated on M5, where the tree is routed.
# LVT buffers keep the insertion delay, and with it the derated part of the skew, short.
set_wire_rc -clock -layer M5
clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable \
    -max_skew 20

# Each macro clock pin goes onto the nearest leaf buffer of its flops that no other macro pin uses yet, so that
# no leaf carries the long wire and the load of several macro pins.
set taken {}
foreach entry $macro_pins {
    lassign $entry iterm neighbours
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    set leaves {}
    foreach flop $neighbours {
        set net [[$flop findITerm CLK] getNet]
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                dict set leaves [$other getInst] $net
            }
        }
    }
    set nearest ""
    dict for {driver net} $leaves {
        if {$driver in $taken} continue
        lassign [$driver getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $driver
            set best $distance
        }
    }
    lappend taken $nearest
    $iterm connect [dict get $leaves $nearest]
    puts [format "cts: %s/%s on %s, %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [$nearest getName] [expr {double($best) / [[ord::get_db_tech] getDbUnitsPerMicron]}]]
}

# PORT BUDGETS BEHIND THE TREE
# The constraints are read again, so the port delays count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# REPAIR
estimate_parasitics -placement
repair_clock_nets
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew > $out/cts.skew.txt
report_stage cts
save_stage cts
