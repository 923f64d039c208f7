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
# and inverters. The first stage of a data synchronizer's wrapper loads through its synchronous reset gate as
# well, so it is known by name; the reset synchronizers load a constant.
proc first_stage {inst domain} {
    set name [$inst getName]
    if {[string match {*_sync.first*} $name] && ![string match {*reset_sync.*} $name]} {
        return 1
    }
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

# GROUPS BY CLOCK GATE
# A gated branch of the tree reaches its flops at another time than its neighbours, so a step of a chain from a flop
# behind one gate to a flop behind another needs hold padding at the fast corner. The flops behind one gate therefore
# follow each other along a chain. A flop on the ungated clock is a group of its own, so that such flops fall in
# between the groups by place and follow each other where they lie together.
proc clock_group {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {[llength [$net getBTerms]]} {
        return "free [$inst getName]"
    }
    return "gate [$net getName]"
}

proc sort_by {insts axis {order -increasing}} {
    set keyed [lmap inst $insts {list [lindex [$inst getLocation] $axis] $inst}]
    lmap pair [lsort -integer -index 0 $order $keyed] {lindex $pair 1}
}

# Placement order inside a group: columns 6 um wide from west to east, the first run in the given direction and
# each next one back.
proc group_order {insts direction} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set width [expr {6 * $dbu}]
    set columns {}
    foreach inst $insts {
        dict lappend columns [expr {[lindex [$inst getLocation] 0] / $width}] $inst
    }
    set order {}
    foreach column [lsort -integer [dict keys $columns]] {
        set members [dict get $columns $column]
        if {$direction eq "north"} {
            lappend order {*}[sort_by $members 1 -increasing]
            set direction south
        } else {
            lappend order {*}[sort_by $members 1 -decreasing]
            set direction north
        }
    }
    return $order
}

# Groups of the given flops, each as {x y members} with its centre.
proc clock_groups {insts} {
    set members {}
    foreach inst $insts {
        dict lappend members [clock_group $inst] $inst
    }
    set groups {}
    dict for {key group} $members {
        set sx 0
        set sy 0
        foreach inst $group {
            lassign [$inst getLocation] x y
            incr sx $x
            incr sy $y
        }
        set count [llength $group]
        lappend groups [list [expr {$sx / $count}] [expr {$sy / $count}] $group]
    }
    return $groups
}

# Groups in placement order along stripes of about the given flop counts, from west to east. Each stripe runs north
# in its west half and back south in its east half, so that both ends of a chain sit near the south edge.
proc stitch_order {groups sizes} {
    set by_x [lsort -integer -index 0 $groups]
    set order {}
    set position 0
    foreach size $sizes {
        set stripe {}
        set count 0
        while {$position < [llength $by_x] && ($count < $size || ![llength $stripe])} {
            set group [lindex $by_x $position]
            lappend stripe $group
            incr count [llength [lindex $group 2]]
            incr position
        }
        set west {}
        set east {}
        set half 0
        foreach group $stripe {
            if {$half < $count / 2} {
                lappend west $group
            } else {
                lappend east $group
            }
            incr half [llength [lindex $group 2]]
        }
        foreach group [lsort -integer -index 1 -increasing $west] {
            lappend order {*}[group_order [lindex $group 2] north]
        }
        foreach group [lsort -integer -index 1 -decreasing $east] {
            lappend order {*}[group_order [lindex $group 2] south]
        }
    }
    # flops of groups that the sizes left over close the last stripe
    foreach group [lrange $by_x $position end] {
        lappend order {*}[group_order [lindex $group 2] south]
    }
    return $order
}

# CHAINS
# Eight chains of equal length. The register-port flops close the westmost chain, which passes the register-port
# corner, behind a lockup latch.
set chains 8
set total [expr {[llength $core_flops] + [llength $reg_flops]}]
set length [expr {($total + $chains - 1) / $chains}]
set sizes {}
for {set chain 0} {$chain < $chains} {incr chain} {
    lappend sizes [expr {$chain == 0 ? $length - [llength $reg_flops] : $length}]
}
set core_groups [clock_groups $core_flops]
set core_order [stitch_order $core_groups $sizes]
set reg_order [stitch_order [clock_groups $reg_flops] [list [llength $reg_flops]]]
if {[llength $core_order] != [llength $core_flops] || [llength $reg_order] != [llength $reg_flops]} {
    error "scan: the order holds [llength $core_order] and [llength $reg_order] flops of [llength $core_flops] and [llength $reg_flops]"
}
puts "scan: [llength $core_groups] clock groups of clk_core flops, [llength $core_flops] flops"

set start 0
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set size [lindex $sizes $chain]
    set order [lrange $core_order $start [expr {$start + $size - 1}]]
    incr start $size
    if {$chain == 0 && [llength $reg_flops]} {
        set tail $reg_order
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
    set steps 0
    set flops [concat $core_part $reg_part]
    for {set i 1} {$i < [llength $flops]} {incr i} {
        set from [clock_group [lindex $flops [expr {$i - 1}]]]
        set to [clock_group [lindex $flops $i]]
        if {$from ne $to && ([lindex $from 0] eq "gate" || [lindex $to 0] eq "gate")} {
            incr steps
        }
    }
    puts $report "chain $chain length $count"
    puts "scan: chain $chain, $count flops, $steps steps into or out of a gated group"
}
close $report
