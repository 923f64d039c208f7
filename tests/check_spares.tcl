# Holds the spare-cell islands to the specification's mix, tie, cover and control-area figures. Run in openroad with
# CHECK_DEF naming the layout. Spares that an ECO has put to use are listed, and left out of the tie check only.

set platform $::env(PLATFORM_DIR)
set def_file $::env(CHECK_DEF)
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef
             asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_64x64.lef} {
    read_lef $platform/lef/$lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0

set cover_limit 15.0
set control_reach 10.0
set control_small 15
set control_wide 2
set mix {INV BUF NAND2 NOR2 NAND3 AOI21 OAI21 XOR2 AO22}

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

proc input_iterms {inst} {
    lmap iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
    }
}

proc output_iterms {inst} {
    lmap iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set iterm
    }
}

# Pins that a net drives, other than the driver itself.
proc net_loads {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

# SPARE CELLS
set islands {}
set design_cells 0
set unnamed {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [string map {\\ ""} [$inst getName]]
    if {[string match spare_* $name]} {
        if {![regexp {^spare_i(\d+)_} $name -> island]} {
            lappend unnamed $name
            continue
        }
        dict lappend islands $island $inst
        continue
    }
    if {![string match CORE* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr design_cells
}
set spare_count [tcl::mathop::+ 0 {*}[lmap {island insts} $islands {llength $insts}]]
expect {[dict size $islands] > 0 && ![llength $unnamed]} \
    "spare cells named spare_iNNN_*: $spare_count cells in [dict size $islands] islands ([llength $unnamed] misnamed [lrange $unnamed 0 2])"
if {![dict size $islands]} {
    puts "check_spares: no spare cells in $def_file"
    exit 1
}

# ISLANDS AND MIX
# An island holds the whole mix and at least one tie-low cell, and is compact: every cell within 5 um of the
# island's centre, the mean of its cell centres.
set centres {}
set mix_faults {}
set wide_islands 0
dict for {island insts} $islands {
    set kinds {}
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        regexp {^([A-Z]+[0-9]*)} [[$inst getMaster] getName] -> kind
        dict incr kinds $kind
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set cx [expr {$sum_x / [llength $insts] / $dbu}]
    set cy [expr {$sum_y / [llength $insts] / $dbu}]
    dict set centres $island [list $cx $cy]
    set missing [lmap kind [concat $mix TIELO] {
        if {[dict exists $kinds $kind]} continue
        set kind
    }]
    if {[llength $missing]} {
        lappend mix_faults "island $island lacks $missing"
    }
    if {[dict exists $kinds NAND4] || [dict exists $kinds NOR4]} {
        incr wide_islands
    }
    if {[llength $insts] > 30} {
        lappend mix_faults "island $island holds [llength $insts] cells"
    }
    foreach inst $insts {
        set box [$inst getBBox]
        set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $cx, ([$box yMin] + [$box yMax]) / 2.0 / $dbu - $cy)}]
        if {$distance > 5.0} {
            lappend mix_faults [format "%s %.1f um from its island's centre" [$inst getName] $distance]
        }
    }
}
set share [expr {100.0 * $spare_count / max(1, $design_cells)}]
puts [format "islands: %d, %d of them with four-input gates, %d spare cells, %.2f%% of %d placed design cells" \
    [dict size $islands] $wide_islands $spare_count $share $design_cells]
expect {[llength $mix_faults] == 0} "every island holds the mix ([llength $mix_faults] faults [lrange $mix_faults 0 2])"
expect {$share <= 4.0} [format "spare cells within 4%% of the placed cells (%.2f%%)" $share]

# CELLS
set cell_faults {}
dict for {island insts} $islands {
    foreach inst $insts {
        set master [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_R $master]} {
            lappend cell_faults "[$inst getName] is $master"
        } elseif {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]} {
            lappend cell_faults "[$inst getName] is a sequential $master"
        } elseif {![regexp {x(p\d+|1|2)_ASAP7} $master]} {
            lappend cell_faults "[$inst getName] is a high-drive $master"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend cell_faults "[$inst getName] is [$inst getPlacementStatus]"
        }
    }
}
expect {[llength $cell_faults] == 0} \
    "spare cells all RVT, low drive, fixed, no SLVT and no flop ([llength $cell_faults] faults [lrange $cell_faults 0 2])"

# TIES
# A spare gate is in use once an input sits on a design net or its output drives a pin. Every other spare gate
# has each input on a tie-low net of its own island and its output open.
set used {}
set tie_faults {}
set unused 0
dict for {island insts} $islands {
    foreach inst $insts {
        set master [[$inst getMaster] getName]
        if {[string match TIELO* $master]} continue
        set on_design 0
        set faults {}
        foreach iterm [input_iterms $inst] {
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                lappend faults "$pin open"
                continue
            }
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
            if {$driver ne "" && [string match TIELO* [[$driver getMaster] getName]] &&
                [regexp {^spare_i(\d+)_} [$driver getName] -> driver_island]} {
                if {$driver_island != $island} {
                    lappend faults "$pin tied in island $driver_island"
                }
            } else {
                set on_design 1
            }
        }
        set driven 0
        foreach iterm [output_iterms $inst] {
            if {[$iterm getNet] ne "NULL"} {
                incr driven [net_loads [$iterm getNet]]
            }
        }
        if {$on_design || $driven} {
            lappend used "[$inst getName] ($master, output drives $driven pins)"
            continue
        }
        incr unused
        foreach fault $faults {
            lappend tie_faults "[$inst getName] $fault"
        }
    }
}
puts "used spare gates: [llength $used]"
foreach line $used {
    puts "  used: $line"
}
expect {[llength $tie_faults] == 0} \
    "every input of the $unused unused spare gates on a tie-low net of its island, outputs open ([llength $tie_faults] faults [lrange $tie_faults 0 2])"

# COVER
# The standard-cell area is the rows, which stop at the macro halos. It is sampled at 1 um.
set row_spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
}
set worst 0.0
set worst_point ""
set samples 0
set core [$block getCoreArea]
for {set y [expr {ceil([um [$core yMin]])}]} {$y <= [um [$core yMax]]} {set y [expr {$y + 1}]} {
    set y_dbu [expr {round($y * $dbu)}]
    foreach {row_y spans} $row_spans {
        foreach span $spans {
            lassign $span x0 x1 y1
            if {$y_dbu < $row_y || $y_dbu >= $y1} continue
            for {set x [expr {ceil([um $x0])}]} {$x <= [um $x1]} {set x [expr {$x + 1}]} {
                incr samples
                set nearest 1e9
                foreach {island centre} $centres {
                    lassign $centre cx cy
                    set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
                }
                if {$nearest > $worst} {
                    set worst $nearest
                    set worst_point [format "%.0f %.0f" $x $y]
                }
            }
        }
    }
}
expect {$samples > 0 && $worst <= $cover_limit} \
    [format "cover: %d points of the standard-cell area, the farthest %.1f um from an island (at %s), limit %.0f um" \
        $samples $worst $worst_point $cover_limit]

# CONTROL AREA
# Registers of the block control, the register port, the registers and the reset synchronizers. In cpb8 every
# name starts with the one instance of cpb, which is taken off when all registers share their first name.
set registers {}
set heads {}
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set name [string map {\\ ""} [$inst getName]]
    lappend registers [list $name $inst]
    dict set heads [lindex [split $name .] 0] 1
}
set prefix ""
if {[dict size $heads] == 1} {
    set prefix "[lindex [dict keys $heads] 0]."
}

set gates {}
dict for {island insts} $islands {
    foreach inst $insts {
        set master [[$inst getMaster] getName]
        if {[regexp {^(NAND4|NOR4|AND4|OR4)} $master]} {
            set class wide
        } elseif {[regexp {^(INV|BUF|TIE)} $master] || [llength [input_iterms $inst]] ni {2 3}} {
            continue
        } else {
            set class small
        }
        set box [$inst getBBox]
        lappend gates [list $class [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
}

set control_groups {registers register_port block_control port_reset_sync core_reset_sync}
set found {}
set worst_small ""
set worst_wide ""
set short {}
foreach register $registers {
    lassign $register name inst
    set group [lindex [split [string range $name [string length $prefix] end] .] 0]
    if {![string match $prefix* $name] || $group ni $control_groups} continue
    dict incr found $group
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set counts {small 0 wide 0}
    foreach gate $gates {
        lassign $gate class x0 y0 x1 y1
        set dx [expr {max($x0 - $x, 0.0, $x - $x1)}]
        set dy [expr {max($y0 - $y, 0.0, $y - $y1)}]
        if {hypot($dx, $dy) <= $control_reach} {
            dict incr counts $class
        }
    }
    set small [dict get $counts small]
    set wide [dict get $counts wide]
    if {$worst_small eq "" || $small < [lindex $worst_small 0]} {
        set worst_small [list $small $name]
    }
    if {$worst_wide eq "" || $wide < [lindex $worst_wide 0]} {
        set worst_wide [list $wide $name]
    }
    if {$small < $control_small || $wide < $control_wide} {
        lappend short "$name ($small, $wide)"
    }
}
set absent [lmap group $control_groups {
    if {[dict exists $found $group]} continue
    set group
}]
puts "control registers: [lmap group $control_groups {format "%s %d" $group [expr {[dict exists $found $group] ? [dict get $found $group] : 0}]}]"
expect {[llength $absent] == 0} "control registers of every group found ([llength $absent] groups without a register: $absent)"
if {[llength $absent] < [llength $control_groups]} {
    expect {[llength $short] == 0} [format \
        "control area: every register within %.0f um of %d two- and three-input and %d four-input spare gates, worst %d at %s and %d at %s (%d short %s)" \
        $control_reach $control_small $control_wide {*}$worst_small {*}$worst_wide [llength $short] [lrange $short 0 2]]
}

if {$failures} {
    puts "check_spares: $failures failed"
    exit 1
}
puts "check_spares: all passed"
