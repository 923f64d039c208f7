# The 1.25 GHz grade of the 4-lane block, cpb_fast: revision 2's function, built from its RTL, in the outline and
# with the pins of cpb. Each setting below is one that the released grades leave unset; the specification's
# section "Speed grade" derives the figures.
include flow/blocks/cpb.mk
FROM_REVISION2 := yes

# CLOCK
# clk_core in ps in the func mode, for the constraints of the flow.
CORE_PERIOD := 800

# SYNTHESIS
SYNTH_EFFORT := medium

# VIEWS
# The grade's Liberty views form a library of their own: cpb_fast_ss and cpb_fast_ff.
VIEW_LIBRARY := cpb_fast

# FLOORPLAN CHECK
# Utilization bounds in percent after placement and in the final layout.
UTILIZATION_PLACED := 53 62
UTILIZATION_FINAL := 50 66

# CLOCK TREE
# The read clock gates are fed two levels above the leaf buffers, so that each read clock pin comes ahead of the
# flops that its read data feeds. The tree stays LVT, as in cpb: an SLVT tree (CTS_BUFFER_FLAVOUR := SL) shortened
# the insertion delay by 35 ps and the datapath's launch-to-capture differences by 3 to 15 ps, but left 4 ps less
# worst slack and took 229 more hold buffers (run 36).
MACRO_READ_CLOCK_LEVELS := 2

# ABSTRACT
# The grade drops into the place of cpb, so its abstract must equal cpb's.
ABSTRACT_BLOCK := cpb
