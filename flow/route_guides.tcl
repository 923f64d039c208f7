# Writes the global route's guides of the routed database, and the routing grid they lie on, for the congestion
# picture: route.guides, and route_grid.txt with the die, the macros with the routing layers that they block, and
# each signal layer's direction, pitch and share of tracks left to the block (the reserved M7 tracks taken out).
read_db $::env(FLOW_OUT)/route.odb
write_guides $::env(FLOW_OUT)/route.guides

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}
set file [open $::env(FLOW_OUT)/route_grid.txt w]
puts $file "dbu $dbu"
set die [$block getDieArea]
puts $file "die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    set blocked {}
    foreach obstruction [[$inst getMaster] getObstructions] {
        set layer [$obstruction getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
            lappend blocked [$layer getName]
        }
    }
    puts $file "macro [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [lsort -unique $blocked]"
}
foreach name {M2 M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $name]
    set grid [$block findTrackGrid $layer]
    set direction [string tolower [$layer getDirection]]
    set tracks [llength [expr {$direction eq "horizontal" ? [$grid getGridY] : [$grid getGridX]}]]
    # Obstructions of the whole die's length on a track reserve it for the top.
    set reserved 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] ne $name} continue
        if {$direction eq "vertical" && [$box dy] == [$die dy]} {
            incr reserved
        } elseif {$direction eq "horizontal" && [$box dx] == [$die dx]} {
            incr reserved
        }
    }
    puts $file [format "layer %s %s %.4f %.4f" $name $direction [um [$layer getPitch]] \
        [expr {1.0 - double($reserved) / $tracks}]]
}
close $file
