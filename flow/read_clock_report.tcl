# Read clock of each buffer macro against the flops that its read data feeds, at the slow and the fast corner.
# The speed grade holds each read clock pin no later than the earliest of those flops' clock pins at SS, so that
# the read data's path gains the difference and loses none of it to a late launch.
#
#   read_clock_report FILE
#
# writes one line for each macro and returns the number of macros whose read clock pin is later than that bar.

proc read_clock_report {file} {
    set block [ord::get_db_block]
    set report [open $file w]
    puts $report [format "%-40s %6s %9s %9s %9s %8s %9s %9s" "read clock pin" flops "pin SS" "first SS" "mean SS" \
        "diff SS" "pin FF" "first FF"]
    set late 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
        set name [$inst getName]
        set pin [get_pins "$name/rclk"]
        set fed {}
        foreach endpoint [get_fanout -from [get_pins "$name/rdata_out*"] -endpoints_only -flat] {
            set flop [get_property [get_property $endpoint instance] full_name]
            if {[llength [get_pins -quiet "$flop/CLK"]]} {
                lappend fed $flop
            }
        }
        set fed [lsort -unique $fed]
        if {![llength $fed]} {
            error "read_clock_report: no flop is fed by $name/rdata_out"
        }
        set arrivals {}
        foreach corner {ss ff} {
            set values [lmap flop $fed {
                get_property [get_pins "$flop/CLK"] [expr {$corner eq "ss" ? "arrival_max_rise" : "arrival_min_rise"}]
            }]
            dict set arrivals $corner [list [tcl::mathfunc::min {*}$values] \
                [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
        }
        set pin_ss [get_property $pin arrival_max_rise]
        set pin_ff [get_property $pin arrival_min_rise]
        lassign [dict get $arrivals ss] first_ss mean_ss
        lassign [dict get $arrivals ff] first_ff mean_ff
        set diff [expr {$pin_ss - $first_ss}]
        if {$diff > 0} {
            incr late
        }
        puts $report [format "%-40s %6d %9.1f %9.1f %9.1f %+8.1f %9.1f %9.1f" [string map {\\ ""} $name/rclk] \
            [llength $fed] $pin_ss $first_ss $mean_ss $diff $pin_ff $first_ff]
    }
    puts $report "arrivals in ps at the clock pins, SS latest and FF earliest; diff SS is the pin less the first flop"
    close $report
    return $late
}
