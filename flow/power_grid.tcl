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
set m5_pitch [expr {28 * 0.192}]
set m5_centre [expr {$m7_first + 0.096}]
while {$m5_centre - $m5_width / 2 < $core_lx + 0.5} {
    set m5_centre [expr {$m5_centre + 0.192}]
}
set m5_offset [expr {$m5_centre - $core_lx}]

# CORE GRID
define_pdn_grid -name core -voltage_domains Core -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 12.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 12.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The stack from M5 to M8 keeps M7 at its least width, so each landing stays between two reserved tracks. The
# cut pitches keep the V6 and V8 arrays at the spacing of the kit's rules.
add_pdn_connect -grid core -layers {M5 M8} -min_width_layers M7 -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The buffer macros have their supply on M4 across the body: the M5 straps over them take it.
define_pdn_grid -name buffer_macros -voltage_domains Core -macro -cells fakeregfile_64x64 -halo {0 0 0 0}
add_pdn_connect -grid buffer_macros -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}
