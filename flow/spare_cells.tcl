# Sourced by floorplan.tcl once taps, power grid and M7 blockages are in, ahead of global placement.

# ISLAND CONTENTS
# The kit has no MUX2 in this library, so AO22x1 stands in for a two-way select. Every cell is a low-drive RVT
# cell, and there is no spare flop.
set spare_mix {
    INVx1 2 BUFx2 1 NAND2xp5 2 NOR2xp33 2 NAND3xp33 1 AOI21xp5 1 OAI21xp5 1 XOR2xp5 1 AO22x1 1
}
set control_extra {
    NAND2xp5 2 NOR2xp33 1 NAND3xp33 1 NOR3xp33 1 AOI21xp5 1 OAI21xp5 1 NAND4xp75 1 NOR4xp75 1
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set tie_pins 16

set spare_pitch $::env(SPARE_PITCH)
set control_area $::env(SPARE_CONTROL_AREA)
set control_pitch $::env(SPARE_CONTROL_PITCH)
set spare_cover $::env(SPARE_COVER)

# ROW SEGMENTS
# Rows are cut around the macro halos. Each segment keeps its free site spans, from which taps, end caps and
# placement blockages are taken out, and then every spare cell as it goes in.
set site_dbu [expr {round($site_width * $dbu)}]
set segments {}
set orients {}
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set first [expr {$x / $site_dbu}]
    dict lappend segments $y [list $first [expr {$first + [$row getSiteCount]}]]
    dict set orients $y [$row getOrient]
}
set row_ys [lsort -integer [dict keys $segments]]
set row_height_dbu [expr {[lindex $row_ys 1] - [lindex $row_ys 0]}]

set taken {}
proc take {y first last} {
    global taken
    dict lappend taken $y [list $first $last]
}

set obstacles [lmap inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    $inst getBBox
}]
foreach blockage [$block getBlockages] {
    lappend obstacles [$blockage getBBox]
}
foreach box $obstacles {
    foreach y $row_ys {
        if {[$box yMax] <= $y || [$box yMin] >= $y + $row_height_dbu} continue
        take $y [expr {[$box xMin] / $site_dbu}] [expr {([$box xMax] + $site_dbu - 1) / $site_dbu}]
    }
}

# True if sites first to last - 1 of row y lie in one segment and are free.
proc span_free {y first last} {
    global segments taken
    set inside 0
    foreach segment [dict get $segments $y] {
        lassign $segment low high
        if {$first >= $low && $last <= $high} {
            set inside 1
        }
    }
    if {!$inside} {
        return 0
    }
    if {[dict exists $taken $y]} {
        foreach span [dict get $taken $y] {
            lassign $span low high
            if {$first < $high && $last > $low} {
                return 0
            }
        }
    }
    return 1
}

# ISLAND BUILDER
# The gates are shared out among tie cells of at most 16 input pins each, and each tie cell's group fills one row
# with the tie cell in its middle. The rows stack around the target point, and the stack moves site by site, then
# row by row, to the nearest place where every row is free.
proc input_pins {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            lappend pins [$mterm getName]
        }
    }
    return $pins
}

set island_count 0
set island_centres {}
proc build_island {mix x y} {
    global db block dbu tie_master tie_pins site_dbu row_ys row_height_dbu orients island_count island_centres

    set name [format "spare_i%03d" $island_count]
    set gates {}
    set pin_count 0
    foreach {cell count} $mix {
        set master [$db findMaster ${cell}_ASAP7_75t_R]
        regexp {^([A-Z]+[0-9]*)} $cell -> kind
        for {set index 0} {$index < $count} {incr index} {
            lappend gates [list $master "${name}_[string tolower $kind]" [input_pins $master]]
            incr pin_count [llength [input_pins $master]]
        }
    }
    set tie_count [expr {($pin_count + $tie_pins - 1) / $tie_pins}]
    set share [expr {double($pin_count) / $tie_count}]
    set groups {}
    set group {}
    set group_pins 0
    foreach gate $gates {
        lappend group $gate
        incr group_pins [llength [lindex $gate 2]]
        if {$group_pins >= $share && [llength $groups] < $tie_count - 1} {
            lappend groups $group
            set group {}
            set group_pins 0
        }
    }
    lappend groups $group

    set widths [lmap group $groups {
        set sites [expr {[$tie_master getWidth] / $site_dbu}]
        foreach gate $group {
            incr sites [expr {[[lindex $gate 0] getWidth] / $site_dbu}]
        }
        set sites
    }]

    # nearest free stack of rows
    set target_x [expr {round($x * $dbu) / $site_dbu}]
    set target_row [expr {max(0, min([llength $row_ys] - [llength $groups],
        round(($y * $dbu - [lindex $row_ys 0]) / $row_height_dbu - [llength $groups] / 2.0)))}]
    set found 0
    for {set row_step 0} {$row_step < 40 && !$found} {incr row_step} {
        foreach row_sign {1 -1} {
            set bottom [expr {$target_row + $row_sign * $row_step}]
            if {$bottom < 0 || $bottom + [llength $groups] > [llength $row_ys]} continue
            for {set step 0} {$step < 400 && !$found} {incr step} {
                foreach sign {1 -1} {
                    set starts {}
                    foreach width $widths offset [lrange $row_ys $bottom end] {
                        if {$width eq ""} break
                        set first [expr {$target_x - $width / 2 + $sign * $step}]
                        if {![span_free $offset $first [expr {$first + $width}]]} {
                            set starts {}
                            break
                        }
                        lappend starts $first
                    }
                    if {[llength $starts] == [llength $groups]} {
                        set found 1
                        break
                    }
                }
            }
            if {$found} break
        }
    }
    if {!$found} {
        error "spare cells: no room for island $name near $x $y"
    }

    # cells, ties and nets
    set sum_x 0.0
    set sum_y 0.0
    set cells 0
    set kinds {}
    set insts {}
    set nets {}
    set tie_index 0
    foreach group $groups first $starts {
        set row_y [lindex $row_ys [expr {$bottom + $tie_index}]]
        set net [odb::dbNet_create $block "${name}_low_$tie_index"]
        lappend nets $net
        set middle [expr {[llength $group] / 2}]
        set ordered [linsert $group $middle [list $tie_master "${name}_tie" {}]]
        set x_site $first
        foreach cell $ordered {
            lassign $cell master stem pins
            set count [expr {[dict exists $kinds $stem] ? [dict get $kinds $stem] : 0}]
            dict set kinds $stem [expr {$count + 1}]
            set inst [odb::dbInst_create $block $master "${stem}_$count"]
            $inst setOrient [dict get $orients $row_y]
            $inst setLocation [expr {$x_site * $site_dbu}] $row_y
            $inst setPlacementStatus FIRM
            lappend insts $inst
            if {$master eq $tie_master} {
                [$inst findITerm L] connect $net
            }
            foreach pin $pins {
                [$inst findITerm $pin] connect $net
            }
            set width [expr {[$master getWidth] / $site_dbu}]
            set sum_x [expr {$sum_x + ($x_site + $width / 2.0) * $site_dbu}]
            set sum_y [expr {$sum_y + $row_y + $row_height_dbu / 2.0}]
            incr cells
            incr x_site $width
        }
        take $row_y $first $x_site
        incr tie_index
    }
    # Dont-touch goes on once every pin is connected, since it bars connecting.
    foreach object [concat $insts $nets] {
        $object setDoNotTouch 1
    }
    lappend island_centres [list [expr {$sum_x / $cells / $dbu}] [expr {$sum_y / $cells / $dbu}]]
    incr island_count
    return $cells
}

# Points of a staggered grid over a rectangle, rows from its south edge and every other row offset by half a
# pitch. A point that falls within half a pitch outside the rectangle is pulled onto its edge.
proc staggered_grid {area pitch} {
    lassign $area x0 y0 x1 y1
    lassign $pitch step_x step_y
    set points {}
    for {set row 0} {$y0 + $row * $step_y < $y1 + $step_y / 2} {incr row} {
        set y [expr {min($y0 + $row * $step_y, $y1)}]
        for {set column -1} {1} {incr column} {
            set x [expr {$x0 + ($column + ($row % 2) / 2.0) * $step_x}]
            if {$x >= $x1 + $step_x / 2} break
            if {$x <= $x0 - $step_x / 2} continue
            lappend points [list [expr {min(max($x, $x0), $x1)}] $y]
        }
    }
    return $points
}

# CONTROL AREA
# Block control, register port and registers get the denser grid, each island with four-input gates and more two-
# and three-input gates.
set spare_cells 0
set control_mix [concat $spare_mix $control_extra]
foreach point [staggered_grid $control_area $control_pitch] {
    incr spare_cells [build_island $control_mix {*}$point]
}
set control_islands $island_count

# REGULAR GRID
lassign $control_area control_x0 control_y0 control_x1 control_y1
foreach point [staggered_grid [list $core_lx $core_ly $core_ux $core_uy] $spare_pitch] {
    lassign $point x y
    if {$x >= $control_x0 && $x <= $control_x1 && $y >= $control_y0 && $y <= $control_y1} continue
    incr spare_cells [build_island $spare_mix $x $y]
}

# COVER
# Islands pushed aside by a macro pair can leave a gap beside it. The standard-cell area is sampled at 1 um, and
# an island goes in at the farthest point until every point lies within the cover distance.
set samples {}
for {set y [expr {ceil($core_ly)}]} {$y <= $core_uy} {set y [expr {$y + 1}]} {
    set row_y [lindex $row_ys [expr {min([llength $row_ys] - 1, int(($y * $dbu - [lindex $row_ys 0]) / $row_height_dbu))}]]
    foreach segment [dict get $segments $row_y] {
        lassign $segment low high
        for {set x [expr {ceil(double($low * $site_dbu) / $dbu)}]} {$x <= double($high * $site_dbu) / $dbu} {set x [expr {$x + 1}]} {
            lappend samples [list $x $y]
        }
    }
}
set nearest [lmap sample $samples {
    lassign $sample x y
    set best 1e9
    foreach centre $island_centres {
        lassign $centre cx cy
        set best [expr {min($best, hypot($x - $cx, $y - $cy))}]
    }
    set best
}]
while {1} {
    set worst 0.0
    foreach sample $samples distance $nearest {
        if {$distance > $worst} {
            set worst $distance
            lassign $sample x y
        }
    }
    if {$worst <= $spare_cover} break
    puts [format "spare cells: %.1f um from an island at %.1f %.1f, island added" $worst $x $y]
    incr spare_cells [build_island $spare_mix $x $y]
    lassign [lindex $island_centres end] cx cy
    set nearest [lmap sample $samples distance $nearest {
        lassign $sample x y
        expr {min($distance, hypot($x - $cx, $y - $cy))}
    }]
}

global_connect
puts [format "spare cells: %d islands (%d over the control area), %d cells, every sampled point within %.1f um" \
    $island_count $control_islands $spare_cells $worst]
