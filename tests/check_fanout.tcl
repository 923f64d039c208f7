# Holds the offset broadcast, the mode and position copies and their sources to 24 loads. Run in openroad with
# CHECK_DEF naming the layout and LANES giving its lane count.

set platform $::env(PLATFORM_DIR)
set def_file $::env(CHECK_DEF)
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef
             asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_64x64.lef} {
    read_lef $platform/lef/$lef
}
read_def $def_file

set block [ord::get_db_block]
set limit 24

# LANE COUNT
if {![info exists ::env(LANES)] || $::env(LANES) ni {4 8}} {
    puts "FAIL  lane count: LANES must be 4 or 8"
    exit 1
}
set lanes $::env(LANES)
set halves [expr {8 / $lanes}]

# EXPECTED GROUPS
# Every register that copies a block mode, the column position or the odd-row select for a lane or a group of
# loads has "copies" in its name. The sources are the shared registers that load the copies: the solver's
# offsets, the last shared stage of each mode field, and the strobes that the odd-row selects follow.
#
# Offsets: valid, tag, x and y of each lane, 1 + 5 + 6 + 6 = 18 registers a lane.
#
# Copies: 97 a lane and 386 shared, plus the refine chain and the odd-row selects.
# - A lane has 13 blend modes, 4 inter-intra selects, 21 weights, 1 refine and 58 mask positions and modes.
# - Shared are the buffer format's 64 refine and 16 inter-intra selects, 256 chroma read columns, 48 output rows
#   and 2 chroma base selects.
# - The refine chain holds one copy a lane in each of its 5 stages with 4 lanes, 3 with 8.
# - With 4 lanes only, each lane has 35 odd-row selects: 30 in its operand pair, 4 in the buffer read and 1 in
#   the mask store.
#
# Sources: 78 shared registers at either lane count (12 offsets, 13 blend modes, 6 output rows, 5 of the buffer
# format, 1 subblock first and 41 in the mask generator), the first refine copy of each lane, and with 4 lanes
# the strobe of the buffer's odd-row selects. The buffer format is read 2 stages later with 4 lanes than with 8.
set chain [expr {$halves == 2 ? 5 : 3}]
set odd_selects [expr {$halves == 2 ? 35 : 0}]
set format [expr {2 * ($halves - 1)}]
set sources [list solver.ox* solver.oy* blend_line.stages?1?.data* rows_line.stages?5?.data* \
    mode_front_line.stages?$format?.data?3\[5-8\]?* control_front_line.stages?$format?.data?0?* \
    control_front_line.stages?3?.data?3?* front.refined_chain?0?.copies* mask_generator.valid_s25* \
    mask_generator.*_s24* mask_generator.wedge_s25* mask_generator.difference_s25* \
    mask_generator.mask_type_s25* mask_generator.mask_type_s27*]
if {$halves == 2} {
    lappend sources control_back_line.stages?25?.data?0?*
}
set groups [list \
    offset [list {offset_broadcast.offset_*} [expr {18 * $lanes}]] \
    copies [list {*copies*} [expr {(97 + $chain + $odd_selects) * $lanes + 386}]] \
    source [list $sources [expr {78 + $lanes + ($halves == 2)}]]]

# UNIT NAMES
# In cpb8 every register sits in its one instance of cpb, and its name starts with that instance's. The patterns
# name units from the top of cpb and take that prefix when all registers share their first name.
set registers {}
set heads {}
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set name [string map {\\ ""} [$inst getName]]
    lappend registers [list $name $inst]
    dict set heads [lindex [split $name .] 0] 1
}
set prefix ""
if {[dict size $heads] == 1} {
    set prefix "[lindex [dict keys $heads] 0]."
}
puts "[llength $registers] registers at $lanes lanes, unit names after '$prefix'"

# Loads of a net: every input pin and output port behind it, counted through buffers and inverters, so that
# buffering by repair does not hide a load. Returns the total and the scan inputs among them.
proc loads {net} {
    set total 0
    set scan 0
    set nets [list $net]
    set seen [dict create $net 1]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        incr total [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB|INV)} $master]} {
                foreach output [$inst getITerms] {
                    set next [$output getNet]
                    if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $seen $next]} {
                        dict set seen $next 1
                        lappend nets $next
                    }
                }
                continue
            }
            incr total
            if {[[$iterm getMTerm] getName] eq "SI"} {
                incr scan
            }
        }
    }
    list $total $scan
}

set failures 0
dict for {group spec} $groups {
    lassign $spec patterns expected
    set found 0
    set worst 0
    set worst_name ""
    set over {}
    set unmatched $patterns
    foreach register $registers {
        lassign $register name inst
        set matched 0
        foreach pattern $patterns {
            if {[string match $prefix$pattern $name]} {
                set matched 1
                set unmatched [lsearch -all -inline -exact -not $unmatched $pattern]
            }
        }
        if {!$matched} continue
        incr found
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set output [$iterm getNet]
            }
        }
        if {$output eq ""} {
            lappend over "$name (no output net)"
            continue
        }
        lassign [loads $output] total scan
        if {$total > $worst} {
            set worst $total
            set worst_name $name
        }
        if {$total > $limit} {
            lappend over "$name $total loads ($scan scan)"
        }
    }
    puts "$group registers: $found found, $expected expected, most loads $worst ($worst_name)"
    foreach line $over {
        puts "  over $limit: $line"
    }
    set passed 1
    foreach pattern $unmatched {
        puts "FAIL  $group registers: '$prefix$pattern' matches no register"
        set passed 0
    }
    if {$found != $expected} {
        puts "FAIL  $group registers: $found found, $expected expected at $lanes lanes"
        set passed 0
    }
    if {[llength $over]} {
        puts "FAIL  $group registers: [llength $over] drive more than $limit loads"
        set passed 0
    }
    if {$passed} {
        puts "pass  $group registers: none drives more than $limit loads"
    } else {
        incr failures
    }
}

if {$failures} {
    exit 1
}
