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
set_wire_rc -clock -layer M5
clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_R \
    -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
    -sink_clustering_enable \
    -max_skew 20

foreach entry $macro_pins {
    lassign $entry iterm neighbours
    lassign [[$iterm getInst] getLocation] x y
    set nearest ""
    foreach flop $neighbours {
        lassign [$flop getLocation] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $flop
            set best $distance
        }
    }
    $iterm connect [[$nearest findITerm CLK] getNet]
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
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew >> $out/cts.skew.txt
report_stage cts
save_stage cts
