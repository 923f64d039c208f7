# MODE
# func and shift are the sign-off modes. The layout flow reads the file as implement, which is func with scan_en left
# free, so that the shift paths get hold repair too.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::sdc_mode]} {
    set mode $::sdc_mode
} else {
    set mode func
}

# PERIODS
# The 1.125 GHz grades run clk_core at 889 ps. A speed grade names its own functional period in ps in CORE_PERIOD,
# which the flow takes from the grade's settings and the sign-off from its mode variables. The scan ports keep the
# budget of the 1.125 GHz grade at every grade, a fifth of its period, so that no grade's budget is easier.
set func_core_period 889
if {[info exists ::env(CORE_PERIOD)] && $::env(CORE_PERIOD) ne ""} {
    set func_core_period $::env(CORE_PERIOD)
}
if {$mode eq "shift"} {
    set core_period 10000
    set reg_period 10000
    set scan_period 10000
} else {
    set core_period $func_core_period
    set reg_period 4000
    set scan_period 889
}

# CLOCKS
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The buffer macro has a typical view only, so its own delays get 10% each way. The macro-less derivative, whose
# settings name its slice in FLOP_BUFFER, has no macro.
if {![info exists ::env(FLOP_BUFFER)] || $::env(FLOP_BUFFER) eq ""} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
}

# TEST CONTROL
# Scan shift holds scan_en and scan_mode high, functional operation holds both low.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports scan_mode]
} elseif {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_mode]
} else {
    set_case_analysis 0 [get_ports scan_mode]
}

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set reg [at_mean_arrival clk_reg]

# PREDICTION INTERFACE
set_input_delay {*}$core -max 360 [get_ports pred*]
set_input_delay {*}$core -min 0 [get_ports pred*]

# INTRA INTERFACE
set_input_delay {*}$core -max 445 [get_ports intra*]
set_input_delay {*}$core -min 0 [get_ports intra*]

# OUTPUT INTERFACE
set_output_delay {*}$core -max 360 [get_ports out*]
set_output_delay {*}$core -min 0 [get_ports out*]

# CORE RESET
# The decoder top releases rst_core_n from a clk_core register, so the release is timed and the synchronizer's
# recovery and removal checks hold.
set_input_delay {*}$core -max 360 [get_ports rst_core_n]
set_input_delay {*}$core -min 0 [get_ports rst_core_n]

# REGISTER PORT
set_input_delay {*}$reg -max 2000 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$reg -min 0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$reg -max 2000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$reg -min 0 [get_ports {reg_ack reg_rdata*}]

# The two clocks are asynchronous outside shift. Every crossing meets a two-stage synchronizer or is data held
# stable under a synchronized qualifier, so each keeps a bound of one core period in place of a cut, and loses
# its hold check. The layout flow keeps the hold checks between the clocks, since shift times them with both
# clocks from the tester, and they must be repaired before sign-off.
if {$mode ne "shift"} {
    set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_reg] -to [get_clocks clk_core]
    set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_reg]
}
if {$mode eq "func"} {
    set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
}

# Request, address and write data come 2 ns after a clk_reg edge and stay stable until the core has seen the
# synchronized request, so their bound adds that input delay to the core period.
if {$mode ne "shift"} {
    set_max_delay -ignore_clock_latency [expr {2000 + $core_period}] \
        -from [get_ports {reg_req reg_write reg_addr* reg_wdata*}] -to [get_clocks clk_core]
}

# REGISTER PORT RESET
# rst_reg_n is asynchronous to both clocks and reaches only reset synchronizers, so it is bounded to one core
# period with no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_reg_n]
set_false_path -hold -from [get_ports rst_reg_n]

# SCAN
set_input_delay {*}$core -max [expr {0.2 * $scan_period}] [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max [expr {0.2 * $scan_period}] [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
