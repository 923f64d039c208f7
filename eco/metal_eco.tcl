source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
set ::clock_tree_built 1
set rules $platform/rcx_patterns.rules
set report_file $out/metal_eco.txt
set report [open $report_file w]

# BASE
# The base's last stage is read from its own build folder, and the result is written under the same stage name
# into FLOW_OUT, so that the finish step writes the views from it.
read_db $::env(ECO_BASE)
read_sdc $sdc_file
source $platform/setRC.tcl
set_dont_use $dont_use
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set dbu [$block getDefUnits]
puts $report "base [file normalize $::env(ECO_BASE)]"
puts $report "table [file normalize $::env(ECO_TABLE)]"

proc slack_line {stage} {
    set line $stage
    foreach corner {ss ff} {
        foreach {check limit} {setup max hold min} {
            set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_corner $corner] $limit]]
            append line [format "  %s %s %.1f ps" $corner $check $slack]
        }
    }
    return $line
}

extract_parasitics -for_timing -ext_model_file $rules
set slack_before [slack_line before]
puts $slack_before

# Every cell's master, place and orientation, to prove the change metal-only at the end.
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] \
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# TABLE
# spare_gate NAME MASTER_PATTERN {PIN SOURCE ...} {LOAD ...} adds a gate with its inputs and the base pins that its
# output takes over, each given as {INSTANCE PIN} or as {net NAME} for all of that net's loads; moved_pin INSTANCE
# PIN SOURCE moves a base pin. A source is {net NAME}, {pin INSTANCE PIN} (the net on that pin), {gate NAME} (the
# output of another gate) or {tie} (the tie-low net of the nearest island).
set spare_gates {}
set moved_pins {}

proc spare_gate {gate pattern inputs {loads {}}} {
    lappend ::spare_gates $gate $pattern $inputs $loads
}

proc moved_pin {inst_name pin_name source} {
    lappend ::moved_pins $inst_name $pin_name $source
}

source $::env(ECO_TABLE)

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "metal_eco: no instance $name"
    }
    return $inst
}

proc find_iterm {inst_name pin_name} {
    set iterm [[find_inst $inst_name] findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "metal_eco: no pin $pin_name on $inst_name"
    }
    return $iterm
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SPARE CELLS
# A spare is free while every input sits on the net of an island's tie cell and its output is open. Its island is
# named by that tie cell, less the tie part of the name.
proc tie_cell {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match spare_* [$inst getName]] \
                && [string match TIELO* [[$inst getMaster] getName]]} {
            return $inst
        }
    }
    return ""
}

set free_spares {}
set tie_cells {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    if {[string match TIELO* [[$inst getMaster] getName]]} {
        lappend tie_cells $inst
        continue
    }
    set island ""
    set free 1
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            if {[$iterm getNet] ne "NULL"} {
                set free 0
            }
        } elseif {[$iterm isInputSignal]} {
            set tie [tie_cell [$iterm getNet]]
            if {$tie eq ""} {
                set free 0
            } else {
                regsub {_tie[^_]*(_[0-9]+)?$} [$tie getName] "" island
            }
        }
    }
    if {$free} {
        dict set free_spares [$inst getName] $island
    }
}
puts $report "free spare cells [dict size $free_spares], islands [llength $tie_cells]"
if {![llength $tie_cells]} {
    error "metal_eco: the base holds no spare tie cells"
}

proc nearest_tie_net {x y} {
    global tie_cells
    set best ""
    foreach tie $tie_cells {
        lassign [inst_center $tie] tx ty
        set distance [expr {hypot($tx - $x, $ty - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $tie
            set best_distance $distance
        }
    }
    return [[$best findITerm L] getNet]
}

# SPARE CHOICE
# A load {net NAME} stands for every input pin on that net in the base, so that a table can move all readers of a
# signal without naming cells that the timing repair named. Gates are served in an order where every load is known:
# a gate that drives only other gates waits for them. The nearest free spare of the wanted master to the centroid of
# the loads serves each gate.
set gate_names {}
set expanded {}
foreach {gate pattern inputs loads} $spare_gates {
    if {[dict exists $gate_names $gate]} {
        error "metal_eco: gate $gate twice in the table"
    }
    set pins {}
    foreach load $loads {
        if {[lindex $load 0] ne "net"} {
            lappend pins $load
            continue
        }
        set net [$block findNet [lindex $load 1]]
        if {$net eq "NULL"} {
            error "metal_eco: no net [lindex $load 1]"
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
            }
        }
    }
    dict set gate_names $gate [list $pattern $inputs $pins]
    lappend expanded $gate $pattern $inputs $pins
}
set spare_gates $expanded

set chosen {}
set pending [dict keys $gate_names]
while {[llength $pending]} {
    set progress 0
    foreach gate $pending {
        lassign [dict get $gate_names $gate] pattern inputs loads
        set points {}
        foreach load $loads {
            lassign $load inst_name pin_name
            find_iterm $inst_name $pin_name
            lappend points [inst_center [find_inst $inst_name]]
        }
        set waiting 0
        dict for {other entry} $gate_names {
            foreach {pin source} [lindex $entry 1] {
                if {$source ne [list gate $gate]} continue
                if {![dict exists $chosen $other]} {
                    set waiting 1
                } else {
                    lappend points [inst_center [find_inst [dict get $chosen $other]]]
                }
            }
        }
        if {$waiting} continue
        if {![llength $points]} {
            error "metal_eco: gate $gate drives nothing"
        }
        set x 0
        set y 0
        foreach point $points {
            set x [expr {$x + [lindex $point 0] / double([llength $points])}]
            set y [expr {$y + [lindex $point 1] / double([llength $points])}]
        }
        set best ""
        dict for {name island} $free_spares {
            set inst [$block findInst $name]
            if {![string match $pattern [[$inst getMaster] getName]]} continue
            lassign [inst_center $inst] sx sy
            set distance [expr {hypot($sx - $x, $sy - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $name
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "metal_eco: no free spare $pattern left for gate $gate"
        }
        dict set chosen $gate $best
        set island [dict get $free_spares $best]
        dict unset free_spares $best
        puts $report [format "gate %s: spare %s (%s) of island %s, %.1f um from its loads" $gate $best \
            [[[$block findInst $best] getMaster] getName] $island [expr {$best_distance / $dbu}]]
        set pending [lsearch -all -inline -not -exact $pending $gate]
        set progress 1
    }
    if {!$progress} {
        error "metal_eco: gates $pending drive each other in a loop"
    }
}

# SOURCES
proc source_net {source x y} {
    global chosen
    switch -- [lindex $source 0] {
        net {
            set net [[ord::get_db_block] findNet [lindex $source 1]]
            if {$net eq "NULL"} {
                error "metal_eco: no net [lindex $source 1]"
            }
            return $net
        }
        pin {
            set net [[find_iterm [lindex $source 1] [lindex $source 2]] getNet]
            if {$net eq "NULL"} {
                error "metal_eco: pin [lindex $source 2] of [lindex $source 1] is open"
            }
            return $net
        }
        gate {
            set gate [lindex $source 1]
            if {![dict exists $chosen $gate]} {
                error "metal_eco: no gate $gate in the table"
            }
            return [[ord::get_db_block] findNet eco_$gate]
        }
        tie {
            return [nearest_tie_net $x $y]
        }
    }
    error "metal_eco: unknown source $source"
}

# Every source is looked up before the first edit, so that a wrong table leaves the database as it was.
dict for {gate spare} $chosen {
    if {[$block findNet eco_$gate] ne "NULL"} {
        error "metal_eco: net eco_$gate already exists"
    }
}
foreach {gate pattern inputs loads} $spare_gates {
    set inst [find_inst [dict get $chosen $gate]]
    foreach {pin source} $inputs {
        find_iterm [$inst getName] $pin
        if {[lindex $source 0] ni {gate tie}} {
            source_net $source 0 0
        }
    }
}
foreach {inst_name pin_name source} $moved_pins {
    find_iterm $inst_name $pin_name
    if {[lindex $source 0] ni {gate tie}} {
        source_net $source 0 0
    }
}

# EDITS
# Routes of the touched nets are redone in one incremental session. A net is touched when a pin joins or leaves it.
global_route -start_incremental
set touched {}

# The islands' tie nets are dont-touch, so each net loses the mark for the move and gets it back after.
proc move_pin {iterm net} {
    global touched
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set mark [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $mark
        dict set touched [$old getName] 1
    }
    set mark [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $mark
    dict set touched [$net getName] 1
}

dict for {gate spare} $chosen {
    set inst [find_inst $spare]
    $inst setDoNotTouch 0
    odb::dbNet_create $block eco_$gate
}

foreach {gate pattern inputs loads} $spare_gates {
    set inst [find_inst [dict get $chosen $gate]]
    lassign [inst_center $inst] x y
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    move_pin $output [$block findNet eco_$gate]
    foreach {pin source} $inputs {
        move_pin [$inst findITerm $pin] [source_net $source $x $y]
    }
    foreach load $loads {
        lassign $load inst_name pin_name
        set iterm [find_iterm $inst_name $pin_name]
        puts $report "pin $inst_name/$pin_name: [[$iterm getNet] getName] -> eco_$gate"
        move_pin $iterm [$block findNet eco_$gate]
    }
}

foreach {inst_name pin_name source} $moved_pins {
    set iterm [find_iterm $inst_name $pin_name]
    lassign [inst_center [$iterm getInst]] x y
    set net [source_net $source $x $y]
    puts $report "pin $inst_name/$pin_name: [[$iterm getNet] getName] -> [$net getName]"
    move_pin $iterm $net
}

dict for {gate spare} $chosen {
    [find_inst $spare] setDoNotTouch 1
}

# ROUTING
# Only the touched nets lose their wires, and the reserved M7 tracks stay blocked by the base's obstructions. The
# router may still move a neighbour's wire or patch to make way, so every other net's wire is compared with the
# base after routing. Copies are kept of the wires near the touched nets, where the router works, and a neighbour
# moved farther away fails the script.
proc wire_signature {wire} {
    set signature {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        lappend signature [$wire getOpcode $index] [$wire getData $index]
    }
    return $signature
}

proc box_of {object} {
    set box [$object getBBox]
    if {$box eq "NULL"} {
        return {}
    }
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set margin [expr {5 * $dbu}]
set regions {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set boxes {}
    foreach iterm [$net getITerms] {
        lappend boxes [box_of [$iterm getInst]]
    }
    if {[$net getWire] ne "NULL"} {
        lappend boxes [box_of [$net getWire]]
    }
    set xs {}
    set ys {}
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        lappend xs $x1 $x2
        lappend ys $y1 $y2
    }
    lappend regions [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
        [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
}

proc copy_wire {wire} {
    global block copy_count
    set holder [odb::dbNet_create $block eco_wire_copy_[incr copy_count]]
    set copy [odb::dbWire_create $holder]
    $copy append $wire
    $copy detach
    return [list $holder $copy]
}

proc restore_wire {net entry} {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lassign $entry holder copy
    $copy attach $net
    odb::dbNet_destroy $holder
}

set copy_count 0
set signatures {}
set copies {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [dict exists $touched [$net getName]]} continue
    dict set signatures [$net getName] [wire_signature $wire]
    lassign [box_of $wire] x1 y1 x2 y2
    foreach region $regions {
        lassign $region rx1 ry1 rx2 ry2
        if {$x1 <= $rx2 && $x2 >= $rx1 && $y1 <= $ry2 && $y2 >= $ry1} {
            dict set copies [$net getName] [copy_wire $wire]
            break
        }
    }
}
puts "metal_eco: [dict size $copies] neighbouring wires copied"

foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $out/eco.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# A neighbour that the router moved is put back where that leaves its surroundings clean, and otherwise keeps the
# router's wire, which the report lists.
set restored {}
set kept {}
set moved {}
dict for {name signature} $signatures {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL" && [wire_signature $wire] eq $signature} continue
    if {![dict exists $copies $name]} {
        lappend moved $name
        continue
    }
    set routed [copy_wire $wire]
    restore_wire $net [dict get $copies $name]
    dict unset copies $name
    lassign [box_of [$net getWire]] x1 y1 x2 y2
    drt::check_drc -box [list [expr {$x1 - $dbu}] [expr {$y1 - $dbu}] [expr {$x2 + $dbu}] [expr {$y2 + $dbu}]] \
        -output_file $out/eco.neighbour.rpt
    set check [open $out/eco.neighbour.rpt]
    set clean [expr {![regexp {violation type} [read $check]]}]
    close $check
    file delete $out/eco.neighbour.rpt
    if {$clean} {
        odb::dbNet_destroy [lindex $routed 0]
        lappend restored $name
    } else {
        restore_wire $net $routed
        lappend kept $name
    }
}
dict for {name entry} $copies {
    odb::dbNet_destroy [lindex $entry 0]
}

# The router's count is of its own wires. The check covers the touched nets' regions again with the restored
# wires in place, and a violation seen from two overlapping regions counts once.
proc read_violations {file_name} {
    set violations {}
    if {![file exists $file_name]} {
        return $violations
    }
    set handle [open $file_name]
    set text [read $handle]
    close $handle
    set entries [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]*)} $text]
    if {[llength $entries] / 4 != [regexp -all {violation type} $text]} {
        error "metal_eco: cannot read the violations in $file_name"
    }
    foreach {all kind sources box} $entries {
        dict set violations "$kind $sources $box" 1
    }
    return $violations
}

set router_violations [dict size [read_violations $out/eco.drc.rpt]]
set violations {}
set index 0
foreach region $regions {
    drt::check_drc -box $region -output_file $out/eco.check_$index.rpt
    set violations [dict merge $violations [read_violations $out/eco.check_$index.rpt]]
    file delete $out/eco.check_$index.rpt
    incr index
}
set check [open $out/eco.check.rpt w]
puts -nonewline $check [join [dict keys $violations] \n]
close $check
set violations [dict size $violations]

# METAL ONLY
set cells_after {}
foreach inst [$block getInsts] {
    dict set cells_after [$inst getName] \
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set cell_changes 0
dict for {name entry} $cells_before {
    if {![dict exists $cells_after $name]} {
        puts $report "cell removed: $name"
        incr cell_changes
    } elseif {[dict get $cells_after $name] ne $entry} {
        puts $report "cell changed: $name $entry -> [dict get $cells_after $name]"
        incr cell_changes
    }
}
dict for {name entry} $cells_after {
    if {![dict exists $cells_before $name]} {
        puts $report "cell added: $name"
        incr cell_changes
    }
}

# The list of rerouted nets, for the wiring comparison, also holds the neighbours that kept the router's wire.
set names [lsort [dict keys $touched]]
set rerouted [open $out/rerouted_nets.txt w]
puts $rerouted [join [lsort [concat $names $kept]] \n]
close $rerouted
puts $report "nets rerouted [llength $names]: $names"
puts $report "neighbouring wires moved by the router and put back [llength $restored]: $restored"
puts $report "neighbouring wires moved by the router and kept, since the base wire would now break a rule [llength $kept]: $kept"
puts $report "neighbouring wires moved beyond the copied area [llength $moved]: $moved"
puts $report "router violations $router_violations, after the wires were put back $violations in the touched regions"
puts $report "cells added, removed, moved or resized $cell_changes"
puts $report $slack_before
if {$cell_changes || [llength $moved] || $violations} {
    close $report
    error "metal_eco: not metal-only or not clean, see $report_file"
}

# The database is written before extraction, which drops the router's patches.
save_stage eco

# TIMING AFTER
extract_parasitics -for_timing -ext_model_file $rules
set slack_after [slack_line after]
puts $slack_after
puts $report $slack_after
close $report

set gate_pins {}
dict for {gate spare} $chosen {
    lappend gate_pins [get_pins -of_objects [get_nets eco_$gate] -filter "direction == output"]
}
report_checks -path_delay max -corner ss -through $gate_pins -digits 1 > $out/metal_eco.paths.txt
report_checks -path_delay min -corner ff -through $gate_pins -digits 1 >> $out/metal_eco.paths.txt
