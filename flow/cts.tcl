source [file join [file dirname [info script]] setup.tcl]
load_stage place

set block [ord::get_db_block]

# MACRO CLOCK GATES
# Each buffer macro clock pin is driven by a clock gate of its own. The tree builder would take the gate for a sink
# and give the macros a branch of their own, clocked well ahead of or behind their flops, so each gate's clock input
# comes off before the tree, and the gate is hung at the level above the flops' leaf buffers after it.
source $flow_dir/macro_clock_report.tcl
set macro_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
    foreach pin {wclk rclk} {
        set iterm [$inst findITerm $pin]
        set pin_net [$iterm getNet]
        set gate ""
        foreach other [$pin_net getITerms] {
            if {[$other isOutputSignal]} {
                set gate [$other getInst]
            }
        }
        if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
            error "cts: [$inst getName]/$pin is not driven by a clock gate"
        }
        if {[llength [$pin_net getITerms]] != 2 || [llength [$pin_net getBTerms]]} {
            error "cts: the clock gate of [$inst getName]/$pin drives more than the pin"
        }
        set clock_input [$gate findITerm CLK]
        set neighbours {}
        foreach other [[$clock_input getNet] getITerms] {
            if {[[$other getMTerm] getName] eq "CLK" && [string match SDFH* [[[$other getInst] getMaster] getName]]} {
                lappend neighbours [$other getInst]
            }
        }
        if {![llength $neighbours]} {
            error "cts: no flop shares the clock of [$gate getName]"
        }
        lappend macro_gates [list $gate $iterm $neighbours]
        $clock_input disconnect
    }
}

# TREES
# Both clocks enter at the middle of the south edge. Clock wires are estimated on M5, where the tree is routed.
# LVT buffers keep the insertion delay, and with it the derated part of the skew, short.
# A speed grade may build the tree of another flavour in CTS_BUFFER_FLAVOUR (the cell suffix, L when unset): SLVT
# buffers shorten the insertion delay, and with it the derated part of the launch-to-capture difference.
set tree_flavour L
if {[info exists ::env(CTS_BUFFER_FLAVOUR)]} {
    set tree_flavour $::env(CTS_BUFFER_FLAVOUR)
}
set_wire_rc -clock -layer M5
clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_$tree_flavour \
    -buf_list [lmap size {4 8 12} {set name BUFx${size}_ASAP7_75t_$tree_flavour}] \
    -sink_clustering_enable \
    -max_skew 20

# Each gate is fed from the net that feeds the leaf driver nearest its pin, one level above the leaf buffers, and
# drives its pin through a buffer of its own beside the pin: gate and buffer stand in for leaf driver and leaf
# buffer. A gate that drove the pin's 25 fF itself would give a clock slew far over the limit and a late clock.
# A speed grade may feed the read clock gates from further up in MACRO_READ_CLOCK_LEVELS (levels above the leaf
# buffers, 1 when unset), so that the read clock pin comes ahead of the flops that its read data feeds.
set read_levels 1
if {[info exists ::env(MACRO_READ_CLOCK_LEVELS)]} {
    set read_levels $::env(MACRO_READ_CLOCK_LEVELS)
}
set pin_buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_$tree_flavour]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set pin_clearance [expr {round(3.0 * $dbu)}]
set gap [expr {round(0.5 * $dbu)}]
set index 0
foreach entry $macro_gates {
    lassign $entry gate iterm neighbours
    set macro [$iterm getInst]
    set pin_name "[$macro getName]/[[$iterm getMTerm] getName]"
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        error "cts: $pin_name has no pin shape"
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
    foreach leaf [lsort -unique $leaves] {
        lassign [$leaf getLocation] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }
    set leaf_driver ""
    foreach other [[[$nearest findITerm A] getNet] getITerms] {
        if {[$other isOutputSignal]} {
            set leaf_driver [$other getInst]
        }
    }
    if {$leaf_driver eq "" || ![string match BUF* [[$leaf_driver getMaster] getName]]} {
        error "cts: the leaf [$nearest getName] near $pin_name has no buffer ahead of it"
    }
    if {[[$iterm getMTerm] getName] eq "rclk"} {
        for {set level 1} {$level < $read_levels} {incr level} {
            set upper ""
            foreach other [[[$leaf_driver findITerm A] getNet] getITerms] {
                if {[$other isOutputSignal]} {
                    set upper [$other getInst]
                }
            }
            if {$upper eq "" || ![string match BUF* [[$upper getMaster] getName]]} {
                error "cts: no buffer $level levels above the leaf buffers near $pin_name"
            }
            set leaf_driver $upper
        }
    }

    # pin buffer beside the pin, on the pin's side of the macro, and the gate beside the buffer
    set box [$macro getBBox]
    set buffer_width [$pin_buffer_master getWidth]
    set gate_width [[$gate getMaster] getWidth]
    if {$x < ([$box xMin] + [$box xMax]) / 2} {
        set buffer_x [expr {[$box xMin] - $pin_clearance - $buffer_width}]
        set gate_x [expr {$buffer_x - $gap - $gate_width}]
    } else {
        set buffer_x [expr {[$box xMax] + $pin_clearance}]
        set gate_x [expr {$buffer_x + $buffer_width + $gap}]
    }
    set row_y [expr {$y - [$pin_buffer_master getHeight] / 2}]
    set buffer [odb::dbInst_create $block $pin_buffer_master "clkbuf_macro_$index"]
    $buffer setLocation $buffer_x $row_y
    $buffer setPlacementStatus PLACED
    $gate setLocation $gate_x $row_y
    $gate setPlacementStatus PLACED

    set gated_net [$iterm getNet]
    $gated_net setSigType CLOCK
    set pin_net [odb::dbNet_create $block "clknet_macro_$index"]
    $pin_net setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $gated_net
    [$buffer findITerm Y] connect $pin_net
    $iterm connect $pin_net
    [$gate findITerm CLK] connect [[$leaf_driver findITerm A] getNet]
    puts [format "cts: %s on %s through clkbuf_macro_%d, gate fed ahead of %s, whose leaf %s is %.1f um away" \
        $pin_name [$gate getName] $index [$leaf_driver getName] [$nearest getName] [expr {double($best) / $dbu}]]
    incr index
}

# The gate must drive the pin through its buffer: a gate that drives nothing saves no power.
foreach entry $macro_gates {
    lassign $entry gate iterm
    set buffer ""
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            set buffer [$other getInst]
        }
    }
    set driver ""
    foreach other [[[$buffer findITerm A] getNet] getITerms] {
        if {[$other isOutputSignal]} {
            set driver [$other getInst]
        }
    }
    if {$driver ne $gate} {
        error "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not driven by its gate [$gate getName]"
    }
}

# REGISTER-PORT CLOCK INSERTION
# In the shift mode both clocks come from the tester with one edge, and the register port's inputs, which count
# from the clk_reg registers, reach clk_core flops. The clk_reg tree of 37 flops is some 240 ps shorter at SS than
# the clk_core tree, which hold repair filled with about eight buffers on each such input. Buffers ahead of the
# clk_reg tree bring its mean arrival up to that of clk_core instead. Outside shift the clocks are asynchronous and
# every crossing is bounded without clock latency, so the delay changes no functional path.
proc mean_arrival {port} {
    set sum 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set clock [[$inst findITerm CLK] getNet]
        if {[macro_clock_port $clock] ne $port} continue
        set sum [expr {$sum + [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]}]
        incr count
    }
    return [expr {$sum / $count}]
}

# The clock port that a clock net comes from, through buffers, inverters and clock gates.
proc macro_clock_port {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
}

set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set reg_port [$block findBTerm clk_reg]
set port_box [lindex [[lindex [$reg_port getBPins] 0] getBoxes] 0]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {round(2.0 * $dbu)}]
estimate_parasitics -placement
set core_arrival [mean_arrival clk_core]
set reg_arrival [mean_arrival clk_reg]
puts [format "cts: mean arrival at SS %.1f ps on clk_core, %.1f ps on clk_reg" $core_arrival $reg_arrival]
set index 0
while {$reg_arrival < $core_arrival - 10.0} {
    if {$index == 16} {
        error "cts: 16 buffers ahead of the clk_reg tree leave it [expr {$core_arrival - $reg_arrival}] ps short"
    }
    set port_net [$reg_port getNet]
    set loads [$port_net getITerms]
    set buffer [odb::dbInst_create $block $delay_master "clkbuf_reg_delay_$index"]
    $buffer setLocation [expr {$port_x - [$delay_master getWidth] / 2}] [expr {$port_y + $index * [$delay_master getHeight]}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "clknet_reg_delay_$index"]
    $net setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    estimate_parasitics -placement
    set reg_arrival [mean_arrival clk_reg]
    incr index
}
puts [format "cts: %d buffers ahead of the clk_reg tree, mean arrival at SS %.1f ps against %.1f ps on clk_core" \
    $index $reg_arrival $core_arrival]

# PORT BUDGETS BEHIND THE TREE
# The constraints are read again, so the port delays count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# REPAIR
estimate_parasitics -placement
repair_clock_nets
repair_timing -setup
repair_hold 5
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew > $out/cts.skew.txt
# The macro-less derivative has no macro clock pin: the slices' gated flops are read against the ungated tree.
if {[info exists ::env(FLOP_BUFFER)]} {
    source $flow_dir/slice_clock_report.tcl
    slice_clock_report $out/cts.slice_clock.txt
    puts [read [open $out/cts.slice_clock.txt]]
} else {
    macro_clock_report $out/cts.macro_clock.txt
    puts [read [open $out/cts.macro_clock.txt]]
}
if {$read_levels > 1} {
    source $flow_dir/read_clock_report.tcl
    read_clock_report $out/cts.read_clock.txt
    puts [read [open $out/cts.read_clock.txt]]
}
report_stage cts
save_stage cts
