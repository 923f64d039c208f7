# gatesyn script, run by tools.mk as: gatesyn tools/synthesis.tcl
# Reads DESIGN, RTL_FILES, SDC_FILE, SYNTH_DIR, PLATFORM_DIR and NUM_THREADS from the environment.

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set lef_dir $::env(PLATFORM_DIR)/lef
set out $::env(SYNTH_DIR)

set_thread_count $::env(NUM_THREADS)

# LIBRARIES
# LVT and RVT at the slow corner come first and set the units (ps, fF). SLVT follows at a higher leakage price,
# so it is taken only on paths that need it. The macro's view comes last, since it is in ns and pF.
proc slow_libs {vt} {
    global lib_dir
    list \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# DFFHQx4 has no scan twin, and the scan cells and extra gates go in after synthesis.
set dont_use {DFFHQx4_* DFFLQx4_* DFFLQN* SDF* ICGx*DC* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}

foreach vt {LVT RVT SLVT} {
    read_liberty -dont_use $dont_use {*}[slow_libs $vt]
}
read_liberty $lib_dir/fakeregfile_64x64.lib

read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/fakeregfile_64x64.lef

# RULES
# Registers keep their names and polarity, and duplicated broadcast registers are not joined again.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# SLVT cells count as this much larger than their LVT twins.
set_layout_estimate -figures {leak_price 0.3}

# Each grade has its own top over the same RTL, cpb8 with the lane count set inside it.
set design $::env(DESIGN)
read_verilog -top $design {*}$::env(RTL_FILES)
link_design $design

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# A speed grade may name a higher effort in SYNTH_EFFORT; the released grades build at medium.
set effort medium
if {[info exists ::env(SYNTH_EFFORT)]} {
    set effort $::env(SYNTH_EFFORT)
}
synthesize -effort $effort -stages $out/stages

write_netlist -flat $out/$design.v
write_register_record -flat $out/registers.txt

# REPORTS
report_results
report_cell_usage
report_design_area
report_checks -path_count 5 -format end
report_wns
report_tns
