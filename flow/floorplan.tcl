source [file join [file dirname [info script]] setup.tcl]
load_stage netlist

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# OUTLINE
# Utilization counts every cell at the size it will have after the scan swap, and the four macros.
set scan_twin {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set db [ord::get_db]
set netlist_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^(DFFHQNx[123])_(ASAP7_75t_\w+)$} $name -> base suffix]} {
        set master [$db findMaster "[dict get $scan_twin $base]_$suffix"]
    }
    set netlist_area [expr {$netlist_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# The block's settings give the outline in rows and sites inside a 1.08 um margin. The specification derives it.
set row_height 0.270
set site_width 0.054
set core_margin 1.08
set rows $::env(CORE_ROWS)
set sites $::env(CORE_SITES)

set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
set die_height [expr {$core_height + 2 * $core_margin}]
set die_width [expr {$core_width + 2 * $core_margin}]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

puts [format "outline: netlist %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
    $netlist_area $core_width $core_height $die_width $die_height [expr {100 * $netlist_area / ($core_width * $core_height)}]]

set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_margin + $core_width}]
set core_uy [expr {$core_margin + $core_height}]
set core_mid_x [expr {($core_lx + $core_ux) / 2}]

# BUFFER MACROS
# Macro k holds rows 2k and 2k+1, so the first pair sits on the north edge with rows 0 to 3 and the second on the
# south edge. The pins of a macro lie on its west side: the west macro keeps R0 and the east one is mirrored to
# face east, so each pair stands back to back just east of the solver. The placer moves each macro by the few nm
# that bring its pins onto the routing tracks, without which the router finds no access to them.
# The macro-less derivative keeps its buffer in flops, which the placer sets along the data flow.
if {[info exists ::env(FLOP_BUFFER)]} {
    puts "floorplan: no buffer macros, the delay buffer is in flops"
} else {
    set macros [lsort -dictionary [lmap inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
        $inst getName
    }]]
    if {[llength $macros] != 4} {
        error "floorplan: expected 4 buffer macros, found [llength $macros]"
    }

    set macro_master [$db findMaster fakeregfile_64x64]
    set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
    set macro_height [expr {double([$macro_master getHeight]) / $dbu}]
    set m4_pitch [expr {double([[$tech findLayer M4] getPitch]) / $dbu}]
    set pair_offset $::env(MACRO_PAIR_OFFSET)
    set pair_west [expr {$core_lx + round(($core_mid_x + $pair_offset - $core_lx) / $site_width) * $site_width}]

    foreach name $macros {x_step y orientation} [list \
        0 [expr {$core_uy - $macro_height}] R0 \
        1 [expr {$core_uy - $macro_height}] MY \
        0 $core_ly R0 \
        1 $core_ly MY] {
        set x [expr {$pair_west + $x_step * $macro_width}]
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation
        set inst [$block findInst $name]
        # The placer rounds up onto the track grid, so a macro that ends past the core edge goes one track lower.
        if {[[$inst getBBox] yMax] > round($core_uy * $dbu)} {
            $inst setPlacementStatus PLACED
            place_macro -macro_name $name -location [list $x [expr {$y - $m4_pitch}]] -orientation $orientation
        }
        $inst setPlacementStatus FIRM
        lassign [$inst getLocation] placed_x placed_y
        puts [format "floorplan: %s %s at %.3f %.3f" $name $orientation [expr {double($placed_x) / $dbu}] \
            [expr {double($placed_y) / $dbu}]]
    }
}

# PINS
# Prediction samples go west in row order from the north, bit b of pred0 beside bit b of pred1. Block controls
# take the top of the west edge.
set pin_pitch 0.192

proc place_column {ports layer x y_top pitch} {
    set y $y_top
    foreach port $ports {
        place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
        set y [expr {$y - $pitch}]
    }
}

proc place_row {ports layer x_left y pitch} {
    set x $x_left
    foreach port $ports {
        place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
}

proc bits {name first last} {
    set result {}
    for {set i $first} {$i <= $last} {incr i} {
        lappend result "$name\[$i\]"
    }
    return $result
}

# Lane k takes its rows of the column, so the west edge below the block controls is cut into one band per lane. A
# band holds the samples of its rows, and the first and last bands also take the border rows above and below the
# strip. Sample s of a column is row s - 1.
set lanes $::env(LANES)
set lane_rows [expr {8 / $lanes}]
set west_top [expr {$core_uy - 6.0}]
set band [expr {($west_top - $core_ly) / $lanes}]
set controls [concat pred_start pred0_valid pred1_valid [bits pred_desc 0 47]]
place_column $controls M4 0 [expr {$core_uy - 0.5}] [expr {$pin_pitch / 2}]
for {set lane 0} {$lane < $lanes} {incr lane} {
    set samples {}
    for {set row [expr {$lane * $lane_rows}]} {$row < ($lane + 1) * $lane_rows} {incr row} {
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
    set height [expr {[llength $ports] * $pin_pitch}]
    place_column $ports M4 0 [expr {$west_top - $lane * $band - ($band - $height) / 2}] $pin_pitch
}

# Intra samples enter on the west half of the north edge, row 0 first from the west.
place_row [concat intra_valid [bits intra_data 0 79]] M5 [expr {$core_lx + 4.0}] $die_height $pin_pitch

# Output samples leave east in row order from the north, the rows of lane k in its band.
set band [expr {($core_uy - 4.0 - $core_ly) / $lanes}]
set lane_bits [expr {10 * $lane_rows}]
place_column {out_valid out_start} M4 $die_width [expr {$core_uy - 0.5}] $pin_pitch
for {set lane 0} {$lane < $lanes} {incr lane} {
    set ports [bits out_data [expr {$lane_bits * $lane}] [expr {$lane_bits * $lane + $lane_bits - 1}]]
    set height [expr {[llength $ports] * $pin_pitch}]
    place_column $ports M4 $die_width [expr {$core_uy - 4.0 - $lane * $band - ($band - $height) / 2}] $pin_pitch
}

# Register port in the south-west corner, then scan, then the clocks and resets with clk_core at the middle.
set register_port [concat rst_reg_n clk_reg reg_req reg_write [bits reg_addr 0 5] [bits reg_wdata 0 31] reg_ack \
    [bits reg_rdata 0 31]]
set scan [concat scan_mode scan_en [bits scan_in 0 7] [bits scan_out 0 7]]
set register_start [expr {$core_lx + 4.0}]
set scan_start [expr {$register_start + [llength $register_port] * $pin_pitch + 2.0}]
place_row $register_port M5 $register_start 0 $pin_pitch
place_row $scan M5 $scan_start 0 $pin_pitch
place_pin -pin_name clk_core -layer M5 -location [list $core_mid_x 0] -force_to_die_boundary
place_pin -pin_name rst_core_n -layer M5 -location [list [expr {$core_mid_x - 2.0}] 0] -force_to_die_boundary

set unplaced [lmap bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ne "NONE"} continue
    $bterm getName
}]
if {[llength $unplaced]} {
    error "floorplan: ports without a place: $unplaced"
}

# SCAN FLOPS
set scan_step swap
source $flow_dir/scan.tcl

# BUFFER SLICE REGIONS
# Slices 0 and 1 hold rows 0 to 3 and stay in a region of the north half, slices 2 and 3 in one of the south
# half, between the west and east offsets from the centre line that SLICE_REGION gives.
# The regions take the slices' scan flops, so they are made after the swap.
if {[info exists ::env(FLOP_BUFFER)] && [info exists ::env(SLICE_REGION)]} {
    lassign $::env(SLICE_REGION) region_west region_east
    set region_x0 [expr {round(($core_mid_x + $region_west) * $dbu)}]
    set region_x1 [expr {round(($core_mid_x + $region_east) * $dbu)}]
    set core_mid_y [expr {round(($core_ly + $core_uy) / 2 * $dbu)}]
    foreach half {north south} slices {{0 1} {2 3}} y0 [list $core_mid_y [expr {round($core_ly * $dbu)}]] \
        y1 [list [expr {round($core_uy * $dbu)}] $core_mid_y] {
        set region [odb::dbRegion_create $block "buffer_slices_$half"]
        odb::dbBox_create $region $region_x0 $y0 $region_x1 $y1
        set members 0
        foreach inst [$block getInsts] {
            if {![regexp {^front\.delay_buffer\.macro\[(\d)\]\.ram\.} [string map {\\ {}} [$inst getName]] -> slice]} continue
            if {$slice ni $slices} continue
            $region addInst $inst
            incr members
        }
        puts [format "floorplan: region buffer_slices_%s, x %.3f to %.3f um, %d cells of slices %s" $half \
            [expr {double($region_x0) / $dbu}] [expr {double($region_x1) / $dbu}] $members $slices]
    }
}

# CONTROL REGION
# Where CONTROL_REGION is set, the flops of the block control, the register port, the registers and the reset
# synchronizers stay in the spare cells' control area, whose islands hold the gates that a later change of the
# control logic takes. Otherwise the placer may pull a register that feeds the lanes out of the islands' reach.
if {[info exists ::env(CONTROL_REGION)]} {
    lassign $::env(SPARE_CONTROL_AREA) area_x0 area_y0 area_x1 area_y1
    set region [odb::dbRegion_create $block control_area]
    odb::dbBox_create $region {*}[lmap value [list $area_x0 $area_y0 $area_x1 $area_y1] {expr {round($value * $dbu)}}]
    set members 0
    foreach inst [$block getInsts] {
        if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
        set name [string map {\\ {}} [$inst getName]]
        if {![regexp {^(?:u_cpb\.)?(registers|register_port|block_control|port_reset_sync|core_reset_sync)\.} $name]} continue
        $region addInst $inst
        incr members
    }
    puts [format "floorplan: region control_area, x %.3f to %.3f um, %d flops" $area_x0 $area_x1 $members]
}

# TAPS
# Rows stop 2 um short of a macro's pin side and 1 row short of its other sides.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 2.0 \
    -halo_width_y 0.27

source $flow_dir/power_grid.tcl

# RESERVED M7 TRACKS
# Every third M7 track stays free over the whole block for the decoder top's reference-fetch bus. A blockage of
# wire width on the track keeps the block's own wires at their spacing from it. The grid goes in first, since its
# generator leaves out any via stack that meets a blockage.
set m7 [$tech findLayer M7]
set grid [$block findTrackGrid $m7]
set reserved [lmap {x free1 free2} [$grid getGridX] {set x}]
set half_width [expr {[$m7 getWidth] / 2}]
set die [$block getDieArea]
foreach x $reserved {
    if {$x eq ""} continue
    odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]
}
puts "floorplan: [llength $reserved] M7 tracks reserved"

source $flow_dir/spare_cells.tcl

save_stage floorplan
write_def $out/floorplan.def
