source [file join [file dirname [info script]] setup.tcl]
load_stage place

set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder would give the buffer macros a tree of their own, clocked well ahead of the flops. Their clock
# pins come off before the tree and are clocked at the level of its leaves after it.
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

# Each macro clock pin gets a buffer of its own beside the pin, driven from the net that feeds the nearest leaf
# buffer of its flops, so it sits at the leaf level of the tree. A macro clock pin loads 25 fF: hung on a leaf
# with its long wire, it pushed that leaf's far flops over the clock slew limit.
set macro_clock_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set pin_clearance [expr {round(3.0 * $dbu)}]
set index 0
foreach entry $macro_pins {
    lassign $entry iterm neighbours
    set macro [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        error "cts: [$macro getName]/[[$iterm getMTerm] getName] has no pin shape"
    }
    set leaves {}
    foreach flop $neighbours {
        foreach other [[[$flop findITerm CLK] getNet] getITerms] {
            if {[$other isOutputSignal]} {
                lappend leaves [$other getInst]
            }
        }
    }
    set nearest ""
    foreach driver [lsort -unique $leaves] {
        lassign [$driver getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $driver
            set best $distance
        }
    }

    set buffer [odb::dbInst_create $block $macro_clock_master "clkbuf_macro_$index"]
    set box [$macro getBBox]
    if {$x < ([$box xMin] + [$box xMax]) / 2} {
        set buffer_x [expr {[$box xMin] - $pin_clearance - [$macro_clock_master getWidth]}]
    } else {
        set buffer_x [expr {[$box xMax] + $pin_clearance}]
    }
    $buffer setLocation $buffer_x [expr {$y - [$macro_clock_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "clknet_macro_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    puts [format "cts: %s/%s on clkbuf_macro_%d, beside leaf %s %.1f um away" [$macro getName] \
        [[$iterm getMTerm] getName] $index [$nearest getName] [expr {double($best) / $dbu}]]
    incr index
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
