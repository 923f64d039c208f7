# The macro-less derivative of the 4-lane block, cpb_flopbuf: revision 2's function, built from its RTL with the
# delay buffer in scan flops instead of the four register-file macros, at 1.125 GHz in the outline and with the pins
# of cpb. Each setting below other than those of cpb is one that the released grades leave unset; the
# specification's section "Macro-less derivative" derives the figures.
include flow/blocks/cpb.mk
FROM_REVISION2 := yes

# BUFFER
# The slice that takes the place of the macro wrapper. Set, it also keys every flow step that only a block without
# macros takes: no macro placement or halos, no macro clock steps, no macro power grid.
FLOP_BUFFER := flopbuf/cpb_buffer_ram.v

# VIEWS
# The derivative's Liberty views form a library of their own: cpb_flopbuf_ss and cpb_flopbuf_ff.
VIEW_LIBRARY := cpb_flopbuf

# ABSTRACT
# The derivative drops into the place of cpb, so its abstract must equal cpb's, and its pin plan with it.
ABSTRACT_BLOCK := cpb
PIN_PLAN_BLOCK := cpb

# PLACEMENT
# Without macros or halos the rows hold 17,609 um2 for 10,561 um2 of movable cells, a floor of 0.600 against the
# 0.62 at which the released grades are placed.
PLACE_DENSITY := 0.63

# The control logic's flops stay in the spare cells' control area. Without the region, the first layout of the
# revision 2 change placed block_control.col_first at x 61.8 um, with 8 two- and three-input spare gates and no
# four-input one within 10 um.
CONTROL_REGION := yes

# FLOORPLAN CHECK
# Utilization bounds in percent after placement and in the final layout.
UTILIZATION_PLACED := 59 65
UTILIZATION_FINAL := 59 67
