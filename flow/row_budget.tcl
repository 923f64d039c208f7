# Area of the rows of a floorplan against the cells that placement must fit into them, for the specification's
# density budget: the core, the rows after the macros and their halos, the taps, the spare islands, the movable
# cells (flops at scan size, since the floorplan swaps them) and the density floor, movable over the rows left.
read_db $::env(FLOW_OUT)/floorplan.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc area {width height} {
    global dbu
    expr {double($width) * $height / $dbu / $dbu}
}

set rows 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + [area [$box dx] [$box dy]]}]
}
set kinds {macro tap spare movable}
foreach kind $kinds {
    dict set count $kind 0
    dict set total $kind 0.0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
        set kind macro
    } elseif {[string match TAPCELL* [$master getName]]} {
        set kind tap
    } elseif {[string match spare_* [$inst getName]]} {
        set kind spare
    } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        error "row budget: fixed cell [$inst getName] of no known kind"
    } else {
        set kind movable
    }
    dict incr count $kind
    dict set total $kind [expr {[dict get $total $kind] + [area [$master getWidth] [$master getHeight]]}]
}
set core [$block getCoreArea]
set left [expr {$rows - [dict get $total tap] - [dict get $total spare]}]
puts [format "row budget: core %.1f um2, rows after the macros and their halos %.1f um2" \
    [area [$core dx] [$core dy]] $rows]
foreach kind $kinds {
    puts [format "row budget: %s %d cells, %.1f um2" $kind [dict get $count $kind] [dict get $total $kind]]
}
puts [format "row budget: rows left for movable cells %.1f um2, density floor %.3f" $left \
    [expr {[dict get $total movable] / $left}]]
