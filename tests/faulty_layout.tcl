# Writes a copy of a layout with one fault that check_fanout.tcl, check_slvt.tcl, check_floorplan.tcl or
# check_spares.tcl must find. Run in openroad with CHECK_DEF naming the layout, FAULT set to fanout, slvt, floorplan
# or spares, FAULTY_DEF naming the copy and LANES giving the lane count.

set platform $::env(PLATFORM_DIR)
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef
             asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_64x64.lef} {
    read_lef $platform/lef/$lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set db [ord::get_db]

# FANOUT
# One offset register and one mode copy get 30 more gate inputs each on their output nets. Their names are taken
# from the top of cpb, after the instance prefix that cpb8 adds.
if {$::env(FAULT) eq "fanout"} {
    set gate [$db findMaster NAND2xp33_ASAP7_75t_R]
    set added 0
    foreach wanted {{offset_broadcast.offset_x[0]} {mask_generator.chroma_copies_s25[0]}} {
        set registers {}
        foreach inst [$block getInsts] {
            set name [lindex [split [string map {\\ ""} [$inst getName]] $] 0]
            if {$name eq $wanted || [string range $name end-[string length $wanted] end] eq ".$wanted"} {
                lappend registers $inst
            }
        }
        if {[llength $registers] != 1} {
            error "faulty_layout: [llength $registers] registers named $wanted"
        }
        set register [lindex $registers 0]
        set net [[$register findITerm QN] getNet]
        for {set load 0} {$load < 30} {incr load} {
            set inst [odb::dbInst_create $block $gate "extra_load_[incr added]"]
            $inst setLocation {*}[$register getLocation]
            $inst setPlacementStatus PLACED
            [$inst findITerm A] connect $net
        }
        puts "faulty_layout: [$register getName] drives 30 more gate inputs"
    }
}

# SLVT
# Every other RVT cell becomes its SLVT twin.
if {$::env(FAULT) eq "slvt"} {
    set swapped 0
    set turn 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^(.*)_ASAP7_75t_R$} $name -> cell] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
        if {[incr turn] % 2} continue
        set twin [$db findMaster "${cell}_ASAP7_75t_SL"]
        if {$twin ne "NULL" && [$inst swapMaster $twin]} {
            incr swapped
        }
    }
    puts "faulty_layout: $swapped RVT cells swapped to SLVT"
}

# FLOORPLAN
# The first macro moves two M4 pitches off the north core edge, and one signal net gets a wire on M8. Lane pins,
# scan chains and the power grid get a fault each below. Without macros, the flops of buffer slice 0 move by half
# the core's height into the south half instead.
if {$::env(FAULT) eq "floorplan"} {
    set tech [ord::get_db_tech]
    if {[info exists ::env(FLOP_BUFFER)]} {
        set shift [expr {[[$block getCoreArea] dy] / 2}]
        set moved 0
        foreach inst [$block getInsts] {
            if {![regexp {^front\.delay_buffer\.macro\[0\]\.ram\.} [string map {\\ {}} [$inst getName]]]} continue
            lassign [$inst getLocation] x y
            $inst setLocation $x [expr {$y - $shift}]
            incr moved
        }
        puts "faulty_layout: $moved cells of buffer slice 0 moved [expr {double($shift) / [$tech getDbUnitsPerMicron]}] um south"
    } else {
        set macro [$block findInst [lindex [lsort -dictionary [lmap inst [$block getInsts] {
            if {[[$inst getMaster] getType] ne "BLOCK"} continue
            $inst getName
        }]] 0]]
        lassign [$macro getLocation] x y
        $macro setPlacementStatus PLACED
        $macro setLocation $x [expr {$y - 2 * [[$tech findLayer M4] getPitch]}]
        $macro setPlacementStatus FIRM
        puts "faulty_layout: [$macro getName] moved two M4 pitches south"
    }

    set net [$block findNet pred_start]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath [$tech findLayer M8] ROUTED
    $encoder addPoint 10000 10000
    $encoder addPoint 20000 10000
    $encoder end
    puts "faulty_layout: [$net getName] has a wire on M8"

    # Lane 0's prediction and output pins move three quarters of the way to those of lane 1, out of the lane's
    # band but still in row order.
    proc ports {names first last} {
        set result {}
        foreach name $names {
            for {set bit $first} {$bit <= $last} {incr bit} {
                lappend result "$name\[$bit\]"
            }
        }
        return $result
    }

    proc pin_span {ports} {
        global block
        set low ""
        set high ""
        foreach name $ports {
            foreach pin [[$block findBTerm $name] getBPins] {
                foreach box [$pin getBoxes] {
                    if {$low eq "" || [$box yMin] < $low} {
                        set low [$box yMin]
                    }
                    if {$high eq "" || [$box yMax] > $high} {
                        set high [$box yMax]
                    }
                }
            }
        }
        list $low $high
    }

    proc move_pins {ports dy} {
        global block
        foreach name $ports {
            set bterm [$block findBTerm $name]
            foreach pin [$bterm getBPins] {
                set boxes [lmap box [$pin getBoxes] {
                    list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                }]
                set status [$pin getPlacementStatus]
                odb::dbBPin_destroy $pin
                set pin [odb::dbBPin_create $bterm]
                foreach box $boxes {
                    lassign $box layer x0 y0 x1 y1
                    odb::dbBox_create $pin $layer $x0 [expr {$y0 + $dy}] $x1 [expr {$y1 + $dy}]
                }
                $pin setPlacementStatus $status
            }
        }
    }

    set lane_rows [expr {8 / $::env(LANES)}]
    set lane_pins [list \
        [ports {pred0_data pred1_data} 0 [expr {16 * $lane_rows + 15}]] \
        [ports {pred0_data pred1_data} [expr {16 * ($lane_rows + 1)}] [expr {16 * (2 * $lane_rows + 1) - 1}]] \
        [ports out_data 0 [expr {10 * $lane_rows - 1}]] \
        [ports out_data [expr {10 * $lane_rows}] [expr {20 * $lane_rows - 1}]]]
    foreach {first next} $lane_pins {
        set gap [expr {[lindex [pin_span $first] 0] - [lindex [pin_span $next] 1]}]
        move_pins $first [expr {-round(0.75 * $gap)}]
        puts "faulty_layout: [llength $first] pins of lane 0 moved [expr {round(0.75 * $gap)}] nm south"
    }

    # Five flops at the head of chain 7 move to the head of chain 6.
    proc next_scan_input {net} {
        set nets [list $net]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach iterm [$net getITerms] {
                set pin [[$iterm getMTerm] getName]
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {$pin eq "SI" && [string match SDFH* $master]} {
                    return $iterm
                }
                if {$pin eq "A" && [regexp {^(BUF|INV|HB)} $master]} {
                    lappend nets [[$inst findITerm Y] getNet]
                }
            }
        }
        error "faulty_layout: no scan input behind [$net getName]"
    }

    set head [next_scan_input [[$block findBTerm "scan_in\[7\]"] getNet]]
    set rest $head
    for {set count 0} {$count < 5} {incr count} {
        set last [$rest getInst]
        set rest [next_scan_input [[$last findITerm QN] getNet]]
    }
    set other [next_scan_input [[$block findBTerm "scan_in\[6\]"] getNet]]
    set head_net [$head getNet]
    set other_net [$other getNet]
    set last_net [[$last findITerm QN] getNet]
    $rest disconnect
    $rest connect $head_net
    $head disconnect
    $head connect $other_net
    $other disconnect
    $other connect $last_net
    puts "faulty_layout: five flops moved from the head of chain 7 to the head of chain 6"

    # The VSS straps on M9 are taken out, and VDD gets a strap and a pin on M7, on a track that is not reserved.
    set m7 [$tech findLayer M7]
    set m9 [$tech findLayer M9]
    set removed 0
    foreach swire [[$block findNet VSS] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m9} {
                odb::dbSBox_destroy $box
                incr removed
            }
        }
    }
    puts "faulty_layout: $removed VSS straps on M9 taken out"

    set tracks [[$block findTrackGrid $m7] getGridX]
    set x [lindex $tracks [expr {3 * ([llength $tracks] / 6) + 1}]]
    set half [expr {[$m7 getWidth] / 2}]
    set core [$block getCoreArea]
    set die [$block getDieArea]
    odb::dbSBox_create [odb::dbSWire_create [$block findNet VDD] ROUTED] $m7 [expr {$x - $half}] [$core yMin] \
        [expr {$x + $half}] [$core yMax] STRIPE
    set pin [odb::dbBPin_create [$block findBTerm VDD]]
    odb::dbBox_create $pin $m7 [expr {$x - $half}] [expr {[$die yMax] - 1000}] [expr {$x + $half}] [$die yMax]
    $pin setPlacementStatus FIRM
    puts "faulty_layout: VDD has a strap and a pin on M7 at x = $x"
}

# SPARES
# Two islands move onto the last island: the one nearest the core's centre, which leaves a gap in the cover, and
# the one nearest the first register of the block control. One spare gate becomes its SLVT twin, and another
# loses the tie on its first input.
if {$::env(FAULT) eq "spares"} {
    set islands {}
    foreach inst [$block getInsts] {
        if {[regexp {^spare_i(\d+)_} [$inst getName] -> island]} {
            dict lappend islands [scan $island %d] $inst
        }
    }
    proc island_distance {insts x y} {
        set box [[lindex $insts 0] getBBox]
        expr {hypot([$box xMin] - $x, [$box yMin] - $y)}
    }
    proc nearest_island {islands x y} {
        set best ""
        dict for {island insts} $islands {
            set distance [island_distance $insts $x $y]
            if {$best eq "" || $distance < [lindex $best 1]} {
                set best [list $island $distance]
            }
        }
        lindex $best 0
    }

    set core [$block getCoreArea]
    set register ""
    foreach inst [$block getInsts] {
        if {[regexp {(^|\.)block_control\.} [$inst getName]] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
            set register $inst
            break
        }
    }
    lassign [$register getLocation] register_x register_y
    set last [lindex [lsort -integer [dict keys $islands]] end]
    lassign [[lindex [dict get $islands $last] 0] getLocation] last_x last_y
    # The island nearest the core's centre, and every island within reach of the control register, so that the
    # register is left without a control island wherever the layout puts it.
    set moved [list [nearest_island $islands [expr {([$core xMin] + [$core xMax]) / 2}] \
        [expr {([$core yMin] + [$core yMax]) / 2}]]]
    set reach [expr {13.0 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    dict for {island insts} $islands {
        if {$island != $last && [island_distance $insts $register_x $register_y] <= $reach} {
            lappend moved $island
        }
    }
    foreach island [lsort -unique -integer $moved] {
        foreach inst [dict get $islands $island] {
            $inst setPlacementStatus PLACED
            $inst setLocation $last_x $last_y
            $inst setPlacementStatus FIRM
        }
        puts "faulty_layout: island $island moved onto island $last"
    }

    set gates [lmap inst [dict get $islands $last] {
        if {[string match TIELO* [[$inst getMaster] getName]]} continue
        set inst
    }]
    set slvt [lindex $gates 0]
    regsub {_ASAP7_75t_R$} [[$slvt getMaster] getName] _ASAP7_75t_SL twin
    $slvt swapMaster [$db findMaster $twin]
    puts "faulty_layout: [$slvt getName] swapped to $twin"

    set open [lindex $gates 1]
    foreach iterm [$open getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            puts "faulty_layout: [$open getName]/[[$iterm getMTerm] getName] taken off its tie"
            break
        }
    }
}

write_def $::env(FAULTY_DEF)
