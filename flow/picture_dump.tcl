# Writes every placed instance of the final layout as one line: name, x0 y0 x1 y1 in um, for the picture.
source [file join [file dirname [info script]] setup.tcl]

foreach lef $lef_files {
    read_lef $lef
}
read_def $out/final.def

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set file [open $out/instances.txt w]
set die [$block getDieArea]
puts $file "die 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]"
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    puts $file [format "%s %.3f %.3f %.3f %.3f" [$inst getName] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
close $file
