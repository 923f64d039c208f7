# Holds the share of SLVT cells among placed standard cells to 32%. Run in openroad with CHECK_DEF naming the layout.

set platform $::env(PLATFORM_DIR)
set def_file $::env(CHECK_DEF)
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef
             asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_64x64.lef} {
    read_lef $platform/lef/$lef
}
read_def $def_file

set block [ord::get_db_block]
set limit 32.0

# Taps, fill, decaps and macros are left out of both counts. So are the spare cells, which are all RVT and would
# lower the share without serving the function.
set counts {SL 0 L 0 R 0}
set unplaced 0
set spares 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![string match CORE* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    if {[string match spare_* [$inst getName]]} {
        incr spares
        continue
    }
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
        puts "FAIL  $name has no threshold suffix"
        exit 1
    }
    dict incr counts $flavour
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0 || $unplaced} {
    puts "FAIL  $total placed standard cells, $unplaced unplaced"
    exit 1
}

puts "$spares spare cells left out"
dict for {flavour count} $counts {
    puts [format "%-2s %6d  %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $limit} {
    puts [format "FAIL  SLVT %.1f%% of %d cells, limit %.0f%%" $share $total $limit]
    exit 1
}
puts [format "pass  SLVT %.1f%% of %d cells, limit %.0f%%" $share $total $limit]
