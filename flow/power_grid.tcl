set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# STRAP PLACES
# The M5 straps come in VDD and VSS pairs 0.192 um apart, which is one period of the reserved M7 tracks. Each
# strap is centred between two free tracks, so the via landings that the top straps need on M7 keep their
# spacing to the reserved tracks.
set m7_grid [$block findTrackGrid [$tech findLayer M7]]
set m7_first [expr {double([lindex [$m7_grid getGridX] 0]) / $dbu}]
set core_lx [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set m5_width 0.120
set m5_pair 0.192
set m5_pitch [expr {28 * $m5_pair}]

# The buffer macros' pins sit on M4 along one short edge and are reached by vias from M5 tracks. Of the 28 places
# of the pairs within a pitch, the one that leaves the most room between a strap and any pin column is taken, so
# that no strap shuts a column in.
set pin_columns {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        set column [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
        if {$column ni $pin_columns} {
            lappend pin_columns $column
        }
    }
}

set first_centre [expr {$m7_first + $m5_pair / 2}]
while {$first_centre - $m5_width / 2 < $core_lx + 0.5} {
    set first_centre [expr {$first_centre + $m5_pair}]
}
set best_room -1
for {set step 0} {$step < 28} {incr step} {
    set centre [expr {$first_centre + $step * $m5_pair}]
    set pair_low [expr {$centre - $m5_width / 2}]
    set pair_high [expr {$centre + $m5_pair + $m5_width / 2}]
    set room $m5_pitch
    foreach column $pin_columns {
        lassign $column low high
        set phase [expr {fmod($low - $pair_low, $m5_pitch)}]
        if {$phase < 0} {
            set phase [expr {$phase + $m5_pitch}]
        }
        set column_width [expr {$high - $low}]
        set pair_span [expr {$pair_high - $pair_low}]
        if {$phase < $pair_span} {
            set room 0
        } else {
            set room [expr {min($room, $phase - $pair_span, $m5_pitch - $phase - $column_width)}]
        }
    }
    if {$room > $best_room} {
        set best_room $room
        set m5_centre $centre
    }
}
set m5_offset [expr {$m5_centre - $core_lx}]
if {[llength $pin_columns]} {
    puts [format "power grid: M5 pairs from %.3f um, %.3f um clear of the macro pin columns" $m5_centre $best_room]
} else {
    puts [format "power grid: M5 pairs from %.3f um, no macro pin columns" $m5_centre]
}

# CORE GRID
define_pdn_grid -name core -voltage_domains Core -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset

# The M8 straps share the M6 pitch: a VSS and a VDD strap half a pitch apart, centred in the space between two M6
# pairs, so that every stack from M5 to M8 lands clear of the other supply's M6 strap. Stacks that meet such a
# strap are left out, and at a pitch of 12 um that cut off whole M8 straps. A stack every 5.4 um along each M5
# strap also spreads the current of a buffer macro, which one M5 pair carries, over many stacks.
set m8_width 1.6
set m6_gap_low [expr {$m6_offset + $m6_spacing + 1.5 * $m6_width}]
set m6_gap_high [expr {$m6_offset + $m6_pitch - $m6_width / 2}]
set m8_offset [expr {($m6_gap_low + $m6_gap_high) / 2 - $m6_pitch / 4}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m6_pitch / 2 - $m8_width}] \
    -pitch $m6_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 12.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The stack from M5 to M8 keeps M7 at its least width, so each landing stays between two reserved tracks. The
# cut pitches keep the V6 and V8 arrays at the spacing of the kit's rules. Seven rows of cuts keep the M6 landing
# under M6's largest width of 0.64 um; a full M8 strap's 20 rows made it 1.54 um tall.
add_pdn_connect -grid core -layers {M5 M8} -min_width_layers M7 -cut_pitch 0.078 -max_rows 7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The buffer macros have their supply on M4 across the body: the M5 straps over them take it.
if {![info exists ::env(FLOP_BUFFER)]} {
    define_pdn_grid -name buffer_macros -voltage_domains Core -macro -cells fakeregfile_64x64 -halo {0 0 0 0}
    add_pdn_connect -grid buffer_macros -layers {M4 M5}
}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}
