# Writes every placed instance of the final layout, or of the layout in PICTURE_DEF, as one line: name, x0 y0 x1 y1
# in um, for the picture. A spare cell's line ends with tie, free or used.
source [file join [file dirname [info script]] setup.tcl]

foreach lef $lef_files {
    read_lef $lef
}
set def $out/final.def
if {[info exists ::env(PICTURE_DEF)]} {
    set def $::env(PICTURE_DEF)
}
read_def $def

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set instances $out/instances.txt
if {[info exists ::env(PICTURE_INSTANCES)]} {
    set instances $::env(PICTURE_INSTANCES)
}
set file [open $instances w]
set die [$block getDieArea]
puts $file "die 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]"

# A spare cell is used once one of its inputs has left the spare tie cells' nets.
proc spare_state {inst} {
    if {[string match "spare_*tie*" [$inst getName]]} {
        return tie
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach driver [[$iterm getNet] getITerms] {
            if {[$driver isOutputSignal] && ![string match "spare_*tie*" [[$driver getInst] getName]]} {
                return used
            }
        }
    }
    return free
}

foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set state ""
    if {[string match "spare_*" [$inst getName]]} {
        set state " [spare_state $inst]"
    }
    puts $file [format "%s %.3f %.3f %.3f %.3f%s" [$inst getName] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}] $state]
}
close $file
