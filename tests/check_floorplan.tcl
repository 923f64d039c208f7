# Holds the placed design to the floorplan and scan targets. Run in openroad with LANES giving the lane count;
# CHECK_DEF names another DEF.

set platform $::env(PLATFORM_DIR)
set lef_files {}
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$::env(FLOW_OUT)/place.def"}]
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef
             asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_64x64.lef} {
    lappend lef_files $platform/lef/$lef
}
foreach lef $lef_files {
    read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set failures 0

if {![info exists ::env(LANES)] || $::env(LANES) ni {4 8}} {
    puts "FAIL  lane count: LANES must be 4 or 8"
    exit 1
}
set lanes $::env(LANES)

proc expect {condition message} {
    global failures
    if {[uplevel 1 [list expr $condition]]} {
        puts "pass  $message"
    } else {
        puts "FAIL  $message"
        incr failures
    }
}

proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# OUTLINE AND UTILIZATION
set aspect [expr {$die_width / $die_height}]
expect {abs($aspect - 1.3) < 0.005} [format "outline %.3f x %.3f um, aspect %.4f" $die_width $die_height $aspect]

# Placed standard cells, taps and macros count against the core, fillers do not.
proc utilization {block} {
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$inst isPlaced] || [$master getType] eq "CORE_SPACER"} continue
        set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set core [$block getCoreArea]
    expr {100 * $used / ([um [$core dx]] * [um [$core dy]])}
}

# The starting figure is the placed layout's, read into a database of its own when a later layout is checked.
set place_def "$::env(FLOW_OUT)/place.def"
if {[file normalize $def_file] eq [file normalize $place_def]} {
    set start [utilization $block]
} else {
    set placed_db [odb::dbDatabase_create]
    foreach lef $lef_files {
        odb::read_lef $placed_db $lef
    }
    odb::read_def [$placed_db getTech] $place_def
    set start [utilization [[$placed_db getChip] getBlock]]
}
# The released grades' bounds, unless the grade's settings give its own (UTILIZATION_PLACED, UTILIZATION_FINAL).
set placed_bounds {53 57}
set final_bounds {50 65}
if {[info exists ::env(UTILIZATION_PLACED)]} {
    set placed_bounds $::env(UTILIZATION_PLACED)
}
if {[info exists ::env(UTILIZATION_FINAL)]} {
    set final_bounds $::env(UTILIZATION_FINAL)
}
lassign $placed_bounds low high
expect {$start >= $low && $start <= $high} [format "utilization %.1f%% at placement, bounds %s to %s%%" $start $low $high]
set final [utilization $block]
lassign $final_bounds low high
expect {$final >= $low && $final <= $high} [format "utilization %.1f%% in [file tail $def_file], bounds %s to %s%%" $final $low $high]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macros $inst
    }
}
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]

# BUFFER SLICES
# The macro-less derivative has no macro to place, so the macro checks give way to its four slices of flops. Slices
# 0 and 1 hold rows 0 to 3 and lie in the north half, slices 2 and 3 in the south half. Each lies between the
# front's lanes and the blend lanes, and is not spread over another unit: the box of the middle 90% of its flops in
# each direction is at most 1,200 um2, and at least half the flops in that box are its own.
proc centroid {insts} {
    set sx 0.0
    set sy 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
        set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]
}

if {[info exists ::env(FLOP_BUFFER)]} {
    expect {[llength $macros] == 0} "no buffer macros, the delay buffer is in flops ([llength $macros] macros)"
    set slices [dict create 0 {} 1 {} 2 {} 3 {}]
    set front {}
    set blend {}
    set flops {}
    set slice_of {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {![string match {*$_*} $name] || [[$inst getMaster] getType] ne "CORE"} continue
        lappend flops $inst
        if {[regexp {^front\.delay_buffer\.macro\[(\d)\]\.ram\.} $name -> slice]} {
            dict lappend slices $slice $inst
            dict set slice_of $inst $slice
        } elseif {[regexp {^front\.lane} $name]} {
            lappend front $inst
        } elseif {[regexp {^(blend|output_stage)} $name]} {
            lappend blend $inst
        }
    }
    lassign [centroid $front] front_x
    lassign [centroid $blend] blend_x
    foreach slice {0 1 2 3} half {north north south south} {
        set insts [dict get $slices $slice]
        set count [llength $insts]
        expect {$count == 1088} "slice $slice has 1,088 flops, 16 entries and the read data of 64 bits ($count)"
        if {!$count} continue
        lassign [centroid $insts] x y
        if {$half eq "north"} {
            expect {$y > $centre_y} [format "slice %d in the north half (centroid %.1f um, centre %.1f um)" $slice [um $y] [um $centre_y]]
        } else {
            expect {$y < $centre_y} [format "slice %d in the south half (centroid %.1f um, centre %.1f um)" $slice [um $y] [um $centre_y]]
        }
        expect {$x > $front_x && $x < $blend_x} [format "slice %d between the front's lanes and the blend lanes (%.1f um, lanes %.1f and %.1f um, %+.1f um from the centre line)" \
            $slice [um $x] [um $front_x] [um $blend_x] [um [expr {$x - $centre_x}]]]
        set xs [lsort -real [lmap inst $insts {expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2.0}}]]
        set ys [lsort -real [lmap inst $insts {expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2.0}}]]
        set low [expr {int(0.05 * $count)}]
        set high [expr {int(0.95 * $count) - 1}]
        lassign [list [lindex $xs $low] [lindex $xs $high] [lindex $ys $low] [lindex $ys $high]] x0 x1 y0 y1
        set area [expr {[um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
        set inside 0
        set own 0
        foreach inst $flops {
            set box [$inst getBBox]
            set cx [expr {([$box xMin] + [$box xMax]) / 2.0}]
            set cy [expr {([$box yMin] + [$box yMax]) / 2.0}]
            if {$cx < $x0 || $cx > $x1 || $cy < $y0 || $cy > $y1} continue
            incr inside
            if {[dict exists $slice_of $inst] && [dict get $slice_of $inst] == $slice} {
                incr own
            }
        }
        expect {$area <= 1200.0 && $own >= 0.5 * $inside} [format "slice %d not spread: middle 90%% in %.0f um2, holding %d of its flops among %d" \
            $slice $area $own $inside]
    }
} else {
    # MACROS
    set macros [lmap pair [lsort -dictionary -index 0 [lmap inst $macros {list [$inst getName] $inst}]] {lindex $pair 1}]
    expect {[llength $macros] == 4} "four buffer macros"

    # The floorplan moves each macro onto the M4 track grid, by less than one M4 pitch, so a macro within one pitch of
    # the core edge counts as flush with it.
    set m4_pitch [[$tech findLayer M4] getPitch]
    foreach inst $macros orientation {R0 MY R0 MY} edge {north north south south} {
        set box [$inst getBBox]
        expect {[$inst getOrient] eq $orientation} "[$inst getName] is $orientation"
        if {$edge eq "north"} {
            set gap [expr {[$core yMax] - [$box yMax]}]
        } else {
            set gap [expr {[$box yMin] - [$core yMin]}]
        }
        expect {$gap >= 0 && $gap <= $m4_pitch} [format "%s flush with the %s core edge (%.3f um in, one M4 pitch %.3f um allowed)" \
            [$inst getName] $edge [um $gap] [um $m4_pitch]]
        expect {[$box xMin] > $centre_x && [$box xMin] < $centre_x + 0.2 * [$core dx]} "[$inst getName] just east of centre"
    }
    foreach {west east} $macros {
        expect {[[$west getBBox] xMax] == [[$east getBBox] xMin]} "[$west getName] and [$east getName] back to back"
    }

    # Keep-out: no standard cell within 2 um of a macro's pin side or one row of its other sides.
    foreach macro $macros {
        set box [$macro getBBox]
        set margin_x [expr {2.0 * $dbu}]
        set margin_y [expr {0.27 * $dbu}]
        set intruders 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getType] eq "BLOCK"} continue
            set cell [$inst getBBox]
            if {[$cell xMax] > [$box xMin] - $margin_x && [$cell xMin] < [$box xMax] + $margin_x &&
                [$cell yMax] > [$box yMin] - $margin_y && [$cell yMin] < [$box yMax] + $margin_y} {
                incr intruders
            }
        }
        expect {$intruders == 0} "keep-out around [$macro getName] ($intruders cells inside)"
    }
}

# PINS
proc pin_box {name} {
    global block
    set bterm [$block findBTerm $name]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return {}
}

proc side {name} {
    global die
    lassign [pin_box $name] x0 y0 x1 y1
    if {$x0 == [$die xMin]} { return west }
    if {$x1 == [$die xMax]} { return east }
    if {$y0 == [$die yMin]} { return south }
    if {$y1 == [$die yMax]} { return north }
    return none
}

set wrong {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    switch -glob $name {
        pred* { set want west }
        intra* { set want north }
        out* { set want east }
        default { set want south }
    }
    if {[side $name] ne $want} {
        lappend wrong "$name ([side $name], not $want)"
    }
    if {$want eq "north" && [lindex [pin_box $name] 2] > ([$die xMin] + [$die xMax]) / 2} {
        lappend wrong "$name (east half of the north edge)"
    }
}
expect {[llength $wrong] == 0} "pin sides [lrange $wrong 0 4]"

lassign [pin_box clk_core] x0 y0 x1 y1
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
expect {abs(($x0 + $x1) / 2 - $middle) < 0.05 * [$die dx]} "clk_core at the middle of the south edge"

# Prediction samples from the north in row order, pred0 and pred1 of one sample side by side.
set order_faults 0
set previous_y ""
for {set bit 0} {$bit < 160} {incr bit} {
    set y0 [lindex [pin_box "pred0_data\[$bit\]"] 1]
    set y1 [lindex [pin_box "pred1_data\[$bit\]"] 1]
    if {abs($y0 - $y1) > 0.5 * $dbu} { incr order_faults }
    if {$previous_y ne "" && $y0 > $previous_y} { incr order_faults }
    set previous_y $y1
}
expect {$order_faults == 0} "prediction pins in row order, pairs side by side ($order_faults faults)"

set previous_y ""
set order_faults 0
for {set bit 0} {$bit < 80} {incr bit} {
    set y [lindex [pin_box "out_data\[$bit\]"] 1]
    if {$previous_y ne "" && $y > $previous_y} { incr order_faults }
    set previous_y $y
}
expect {$order_faults == 0} "output pins in row order ($order_faults faults)"

# LANE BANDS
# Below the block controls, the west and east edges are cut into one band per lane, lane 0 at the north. A lane's
# prediction samples enter in its band, the border rows above and below the strip in the first and last bands,
# and its output rows leave in its band.
proc band_faults {controls lane_ports} {
    global core
    set top [tcl::mathfunc::min {*}[lmap name $controls {lindex [pin_box $name] 1}]]
    set band [expr {double($top - [$core yMin]) / [llength $lane_ports]}]
    set outside {}
    set lane 0
    foreach ports $lane_ports {
        set band_top [expr {$top - $lane * $band}]
        foreach name $ports {
            lassign [pin_box $name] x0 y0 x1 y1
            if {$y1 > $band_top || $y0 < $band_top - $band} {
                lappend outside "$name (lane $lane)"
            }
        }
        incr lane
    }
    return $outside
}

set lane_rows [expr {8 / $lanes}]
set west_lanes {}
set east_lanes {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    set first_row [expr {$lane * $lane_rows}]
    set samples {}
    for {set row $first_row} {$row < $first_row + $lane_rows} {incr row} {
        lappend samples [expr {$row + 1}]
    }
    if {$lane == 0} {
        set samples [linsert $samples 0 0]
    }
    if {$lane == $lanes - 1} {
        lappend samples 9
    }
    set ports {}
    foreach sample $samples {
        for {set bit [expr {16 * $sample}]} {$bit < 16 * $sample + 16} {incr bit} {
            lappend ports "pred0_data\[$bit\]" "pred1_data\[$bit\]"
        }
    }
    lappend west_lanes $ports
    set ports {}
    for {set bit [expr {10 * $first_row}]} {$bit < 10 * ($first_row + $lane_rows)} {incr bit} {
        lappend ports "out_data\[$bit\]"
    }
    lappend east_lanes $ports
}
set west_controls {pred_start pred0_valid pred1_valid}
for {set bit 0} {$bit < 48} {incr bit} {
    lappend west_controls "pred_desc\[$bit\]"
}
set outside [band_faults $west_controls $west_lanes]
expect {[llength $outside] == 0} "prediction pins in one band per lane, $lanes bands ([llength $outside] outside [lrange $outside 0 2])"
set outside [band_faults {out_valid out_start} $east_lanes]
expect {[llength $outside] == 0} "output pins in one band per lane, $lanes bands ([llength $outside] outside [lrange $outside 0 2])"

# SCAN CHAINS
proc clock_port {net} {
    while {1} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
set plain_flops 0
foreach inst [$block getInsts] {
    if {[string match DFFHQN* [[$inst getMaster] getName]]} { incr plain_flops }
}
expect {$plain_flops == 0} "every flop without a reset pin is a scan flop ($plain_flops left)"

# The next stage of a chain behind a net: a scan input, a lockup latch or a scan output, through the buffers and
# inverters that port buffering and repair put in.
proc scan_successor {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { return "port:[$bterm getName]" }
        }
        foreach iterm [$net getITerms] {
            set pin [[$iterm getMTerm] getName]
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {($pin eq "SI" && [string match SDFH* $master]) || ($pin eq "D" && [string match DLL* $master])} {
                return $inst
            }
            if {$pin eq "A" && [regexp {^(BUF|INV|HB)} $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return ""
}

set lengths {}
set visited 0
set lockups 0
set chain_faults {}
for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set domain clk_core
    while {1} {
        set next [scan_successor $net]
        if {$next eq "" || [string match port:* $next]} break
        if {[string match DLL* [[$next getMaster] getName]]} {
            incr lockups
            set domain clk_reg
            set net [[$next findITerm Q] getNet]
            continue
        }
        set clock [clock_port [[$next findITerm CLK] getNet]]
        if {$clock ne $domain} {
            lappend chain_faults "chain $chain: [$next getName] on $clock after a $domain stage without a lockup"
            set domain $clock
        }
        incr length
        set net [[$next findITerm QN] getNet]
    }
    if {$next ne "port:scan_out\[$chain\]"} {
        lappend chain_faults "chain $chain does not reach scan_out\[$chain\]"
    }
    lappend lengths $length
    incr visited $length
}
expect {[llength $chain_faults] == 0} "chains run from scan_in to scan_out with lockups at clock changes [lrange $chain_faults 0 2]"
expect {$visited == $scan_flops} "chains hold all $scan_flops scan flops ($visited)"
expect {$lockups == 1} "one lockup latch ($lockups)"
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
# The flops are shared out as evenly as whole chains allow, so only the last chain may be short, by fewer flops
# than there are chains.
expect {$longest - $shortest < [llength $lengths]} "chain lengths within [expr {[llength $lengths] - 1}] flops ($lengths)"

# ROUTING LAYERS AND RESERVED TRACKS
set m7 [$tech findLayer M7]
set grid_x [[$block findTrackGrid $m7] getGridX]
set reserved [lmap {x free1 free2} $grid_x {set x}]
set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m7} continue
    if {[$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
        lappend blocked [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}
set missing 0
foreach x $reserved {
    if {$x ni $blocked} { incr missing }
}
expect {$missing == 0 && [llength $reserved] == [llength $blocked]} \
    "every third M7 track blocked over the die ([llength $blocked] of [llength $reserved], $missing missing)"

# No supply shape on M7 may come within spacing of a reserved track.
set spacing [$m7 getSpacing]
set half [expr {[$m7 getWidth] / 2}]
set supply_faults 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            set shapes {}
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} continue
                foreach shape [$via getBoxes] {
                    if {[$shape getTechLayer] eq $m7} {
                        lappend shapes [expr {[$box xMin] + ([$box xMax] - [$box xMin]) / 2 + [$shape xMin]}] \
                            [expr {[$box xMin] + ([$box xMax] - [$box xMin]) / 2 + [$shape xMax]}]
                    }
                }
            } elseif {[$box getTechLayer] eq $m7} {
                lappend shapes [$box xMin] [$box xMax]
            }
            foreach {x0 x1} $shapes {
                foreach x $reserved {
                    if {$x1 > $x - $half - $spacing && $x0 < $x + $half + $spacing} {
                        incr supply_faults
                    }
                }
            }
        }
    }
}
expect {$supply_faults == 0} "M7 supply landings keep off the reserved tracks ($supply_faults too near)"

# POWER GRID
# The top straps of each supply cross the core on M8 and M9, a tenth of the core or less apart, and carry the
# supply pins. M7 holds only the landings of the via stacks.
set strap_faults {}
set pin_faults {}
set m7_wires 0
foreach net_name {VDD VSS} {
    set straps {M8 {} M9 {}}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [$box getTechLayer]
            set layer_name [$layer getName]
            if {$layer_name eq "M7"} {
                incr m7_wires
            }
            if {$layer_name ni {M8 M9}} continue
            if {[$layer getDirection] eq "HORIZONTAL"} {
                if {[$box xMin] <= [$core xMin] && [$box xMax] >= [$core xMax]} {
                    dict lappend straps $layer_name [expr {([$box yMin] + [$box yMax]) / 2}]
                }
            } elseif {[$box yMin] <= [$core yMin] && [$box yMax] >= [$core yMax]} {
                dict lappend straps $layer_name [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
    foreach layer_name {M8 M9} {
        if {[[$tech findLayer $layer_name] getDirection] eq "HORIZONTAL"} {
            set low [$core yMin]
            set high [$core yMax]
        } else {
            set low [$core xMin]
            set high [$core xMax]
        }
        set places [lsort -integer [list $low {*}[dict get $straps $layer_name] $high]]
        set widest 0
        foreach a [lrange $places 0 end-1] b [lrange $places 1 end] {
            set widest [expr {max($widest, $b - $a)}]
        }
        if {$widest > 0.1 * ($high - $low)} {
            lappend strap_faults [format "%s %s %d straps, %.1f um apart" $net_name $layer_name \
                [llength [dict get $straps $layer_name]] [um $widest]]
        }
    }
    set pin_layers {}
    foreach pin [[$block findBTerm $net_name] getBPins] {
        foreach box [$pin getBoxes] {
            dict set pin_layers [[$box getTechLayer] getName] 1
        }
    }
    if {[lsort [dict keys $pin_layers]] ne {M8 M9}} {
        lappend pin_faults "$net_name on [lsort [dict keys $pin_layers]]"
    }
}
expect {[llength $strap_faults] == 0} "VDD and VSS straps cross the core on M8 and M9 [lrange $strap_faults 0 3]"
expect {[llength $pin_faults] == 0} "supply pins on M8 and M9 [lrange $pin_faults 0 1]"
expect {$m7_wires == 0} "no supply wire on M7 but via landings ($m7_wires)"

# Signal wires, where routed, stay on M1 to M7: every layer that a wire's path runs on or a via reaches.
set high {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layers [list [$decoder getLayer]]
        if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
            lappend layers [[$decoder getTechVia] getTopLayer]
        } elseif {$opcode == $odb::dbWireDecoder_VIA} {
            lappend layers [[$decoder getVia] getTopLayer]
        }
        foreach layer $layers {
            if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} {
                lappend high [$net getName]
            }
        }
    }
}
set high [lsort -unique $high]
expect {[llength $high] == 0} "no signal wire above M7 ([llength $high] nets [lrange $high 0 2])"

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
