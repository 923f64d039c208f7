# Sourced with scan_step set to swap (after the floorplan) or stitch (after the first global placement).

set block [ord::get_db_block]
set db [ord::get_db]

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

proc output_net {block inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# SWAP
# Each flop is replaced by its scan twin of the same drive and threshold, under the same name. The twin's QN is
# the flop's, so function is kept while scan_en is low.
if {$scan_step eq "swap"} {
    set scan_en [port_net $block scan_en]
    set swapped 0
    foreach inst [$block getInsts] {
        if {![regexp {^DFFHQN(x[123])_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> drive suffix]} continue
        set name [$inst getName]
        set nets [lmap pin {D CLK QN} {[$inst findITerm $pin] getNet}]
        $inst rename "${name}_plain"
        set twin [odb::dbInst_create $block [$db findMaster "SDFH${drive}_$suffix"] $name]
        foreach pin {D CLK QN} net $nets {
            if {$net ne "NULL"} {
                [$twin findITerm $pin] connect $net
            }
        }
        odb::dbInst_destroy $inst
        [$twin findITerm SE] connect $scan_en
        incr swapped
    }
    puts "scan: $swapped flops swapped to scan flops"
    return
}

# CLOCK DOMAINS
# A flop belongs to the port that its clock comes from, through buffers, inverters and clock gates.
proc clock_port {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
}

# A synchronizer's first stage loads from a port or from a flop of the other clock, at most through buffers
# and inverters.
proc first_stage {inst domain} {
    set net [[$inst findITerm D] getNet]
    while {1} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
            continue
        }
        if {[regexp {^(SDFH|DFF)} $master]} {
            return [expr {[clock_port [[$driver findITerm CLK] getNet]] ne $domain}]
        }
        return 0
    }
}

# STITCH
set flops {core {} reg {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    switch $port {
        clk_core { dict lappend flops core $inst }
        clk_reg { dict lappend flops reg $inst }
        default { error "scan: [$inst getName] is clocked from '$port'" }
    }
}
set core_flops [dict get $flops core]
set reg_flops [dict get $flops reg]

# Eight chains of equal length in vertical stripes from west to east, each running north in the west half of its
# stripe and back south in the east half, so that both ends sit near the south edge. The register-port flops close
# the westmost chain, which passes the register-port corner.
set chains 8
set total [expr {[llength $core_flops] + [llength $reg_flops]}]
set length [expr {($total + $chains - 1) / $chains}]

proc sort_by {insts axis {order -increasing}} {
    set keyed [lmap inst $insts {list [lindex [$inst getLocation] $axis] $inst}]
    lmap pair [lsort -integer -index 0 $order $keyed] {lindex $pair 1}
}

proc serpentine {insts} {
    set by_x [sort_by $insts 0]
    set half [expr {[llength $by_x] / 2}]
    set west [sort_by [lrange $by_x 0 [expr {$half - 1}]] 1]
    set east [sort_by [lrange $by_x $half end] 1 -decreasing]
    concat $west $east
}

set by_x [sort_by $core_flops 0]
set start 0
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set size [expr {$chain == 0 ? $length - [llength $reg_flops] : $length}]
    set stripe [lrange $by_x $start [expr {$start + $size - 1}]]
    incr start $size
    set order [serpentine $stripe]
    if {$chain == 0 && [llength $reg_flops]} {
        set tail [serpentine $reg_flops]
        set domain clk_reg
    } else {
        set tail $order
        set order {}
        set domain clk_core
    }

    # The chain must not end on a synchronizer's first stage: the last stage that is none moves to the end.
    for {set i [expr {[llength $tail] - 1}]} {$i >= 0 && [first_stage [lindex $tail $i] $domain]} {incr i -1} {}
    if {$i < 0} {
        error "scan: chain $chain has only synchronizer first stages to end on"
    }
    set last [lindex $tail $i]
    set tail [concat [lreplace $tail $i $i] [list $last]]
    if {$domain eq "clk_reg"} {
        dict set orders $chain [list $order $tail]
    } else {
        dict set orders $chain [list $tail {}]
    }
}

set scan_en [port_net $block scan_en]
set core_clock [port_net $block clk_core]
set report [open $out/scan_chains.txt w]
dict for {chain parts} $orders {
    lassign $parts core_part reg_part
    set previous [port_net $block "scan_in\[$chain\]"]
    set count 0
    foreach inst $core_part {
        [$inst findITerm SI] connect $previous
        set previous [output_net $block $inst QN]
        incr count
    }

    # A latch open while clk_core is low holds the last clk_core bit for the clk_reg flops.
    if {[llength $reg_part]} {
        set lockup [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_R] scan_lockup_$chain]
        set first [lindex $reg_part 0]
        $lockup setLocation {*}[$first getLocation]
        $lockup setPlacementStatus PLACED
        [$lockup findITerm D] connect $previous
        [$lockup findITerm CLK] connect $core_clock
        set previous [output_net $block $lockup Q]
        foreach inst $reg_part {
            [$inst findITerm SI] connect $previous
            set previous [output_net $block $inst QN]
            incr count
        }
    }

    # scan_out comes tied low from synthesis: its tie cell goes, and the chain's last QN drives it.
    set out_term [$block findBTerm "scan_out\[$chain\]"]
    set tied [$out_term getNet]
    if {$tied ne "NULL"} {
        $out_term disconnect
        set readers 0
        foreach iterm [$tied getITerms] {
            if {[$iterm isInputSignal]} {
                incr readers
            }
        }
        if {$readers == 0 && [llength [$tied getBTerms]] == 0} {
            foreach iterm [$tied getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tied
        }
    }
    $out_term connect $previous
    puts $report "chain $chain length $count"
    puts "scan: chain $chain, $count flops"
}
close $report
