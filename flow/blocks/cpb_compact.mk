# The compact derivative of the 4-lane block, cpb_compact: revision 2's function, built from its RTL at 1.125 GHz,
# in an outline of its own at most 15,594 um2 with the pins of cpb on the same edges in the same order. Each
# setting below other than the outline is one that the released grades leave unset; the specification's section
# "Compact derivative" derives the figures.
include flow/blocks/cpb.mk
FROM_REVISION2 := yes

# OUTLINE
# The revision 2 netlist at 64% starting utilization, with the die at 1.3:1, inside the 1.08 um margin.
CORE_ROWS := 397
CORE_SITES := 2593

# VIEWS
# The derivative's Liberty views form a library of their own: cpb_compact_ss and cpb_compact_ff.
VIEW_LIBRARY := cpb_compact

# PLACEMENT
# The rows left after the macros' halos, taps and spare islands hold 13,684 um2 for 8,633 um2 of movable cells, a
# floor of 0.631 against the 0.62 at which the released grades are placed.
PLACE_DENSITY := 0.66

# FLOORPLAN CHECK
# Utilization bounds in percent after placement and in the final layout.
UTILIZATION_PLACED := 64 69
UTILIZATION_FINAL := 64 71

# SPARE CELLS
# The control area of cpb, the west 35 um over the full core height.
SPARE_CONTROL_AREA := 1.08 1.08 35.0 108.27

# PIN PLAN
# The derivative keeps the pins of cpb, on the same edges in the same order, in an outline of its own.
PIN_PLAN_BLOCK := cpb
