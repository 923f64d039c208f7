# CLOCKS
# A speed grade names its own clk_core period in ps in CORE_PERIOD, as for the sign-off constraints.
set core_period 889
if {[info exists ::env(CORE_PERIOD)] && $::env(CORE_PERIOD) ne ""} {
    set core_period $::env(CORE_PERIOD)
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg -period 4000 [get_ports clk_reg]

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
# scan_mode selects the reset synchronizers' bypass, which only a test uses. Held low, the reset ports keep the
# arcs of their synchronizers. scan_en stays free, so that it has arcs of its own.
set_case_analysis 0 [get_ports scan_mode]

# PORT ELECTRICAL
# No driving cell, since the instancing level times its own drivers.
set_load 5 [all_outputs]

# PREDICTION, INTRA AND OUTPUT INTERFACES
set_input_delay -clock clk_core -max 360 [get_ports pred*]
set_input_delay -clock clk_core -min 0 [get_ports pred*]
set_input_delay -clock clk_core -max 445 [get_ports intra*]
set_input_delay -clock clk_core -min 0 [get_ports intra*]
set_output_delay -clock clk_core -max 360 [get_ports out*]
set_output_delay -clock clk_core -min 0 [get_ports out*]

# RESETS
# The sign-off constraints bound the register-port and reset crossings and cut their hold checks. The model writer
# keeps an exception that has only -from and drops one with -to or -through, so no exception is set here and each
# port keeps every arc of its paths. The decoder top sets the bounds itself.
set_input_delay -clock clk_core -max 360 [get_ports rst_core_n]
set_input_delay -clock clk_core -min 0 [get_ports rst_core_n]
set_input_delay -clock clk_reg -max 2000 [get_ports rst_reg_n]
set_input_delay -clock clk_reg -min 0 [get_ports rst_reg_n]

# REGISTER PORT
set_input_delay -clock clk_reg -max 2000 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay -clock clk_reg -min 0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay -clock clk_reg -max 2000 [get_ports {reg_ack reg_rdata*}]
set_output_delay -clock clk_reg -min 0 [get_ports {reg_ack reg_rdata*}]

# SCAN
set_input_delay -clock clk_core -max 177.8 [get_ports {scan_en scan_in*}]
set_input_delay -clock clk_core -min 0 [get_ports {scan_en scan_in*}]
set_output_delay -clock clk_core -max 177.8 [get_ports scan_out*]
set_output_delay -clock clk_core -min 0 [get_ports scan_out*]
