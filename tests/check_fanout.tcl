# Holds the offset broadcast, the mode and position copies and their sources to 24 loads. Run in openroad with
# CHECK_DEF naming the layout.

set platform $::env(PLATFORM_DIR)
set def_file $::env(CHECK_DEF)
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef
             asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_64x64.lef} {
    read_lef $platform/lef/$lef
}
read_def $def_file

set block [ord::get_db_block]
set limit 24

# Four lanes, each with its own valid, tag, x and y offsets (1 + 5 + 6 + 6 bits). Every register that copies a
# block mode, the column position or the odd-row select for a lane or a group of loads has "copies" in its name.
# The sources are the shared registers that load the copies: the solver's offsets, the last shared stage of each
# mode field, and the strobes that the odd-row selects follow.
set groups {
    offset {{offset_broadcast.offset_*} 72}
    copies {{*copies*} 926}
    source {{solver.ox* solver.oy* blend_line.stages?1?.data* rows_line.stages?5?.data*
             mode_front_line.stages?2?.data?3[5-8]?* control_front_line.stages?2?.data?0?*
             control_front_line.stages?3?.data?3?* front.refined_chain?1?.copies*
             control_back_line.stages?25?.data?0?* mask_generator.valid_s25*
             mask_generator.*_s24* mask_generator.wedge_s25* mask_generator.difference_s25*
             mask_generator.mask_type_s25* mask_generator.mask_type_s27*} 83}
}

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
    foreach inst [$block getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set matched 1
            }
        }
        if {!$matched} continue
        if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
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
    puts "$group registers: $found found, most loads $worst ($worst_name)"
    foreach line $over {
        puts "  over $limit: $line"
    }
    if {$found < $expected} {
        puts "FAIL  $group registers: $found found by '$patterns', $expected expected"
        incr failures
    } elseif {[llength $over]} {
        puts "FAIL  $group registers: [llength $over] drive more than $limit loads"
        incr failures
    } else {
        puts "pass  $group registers: none drives more than $limit loads"
    }
}

if {$failures} {
    exit 1
}
