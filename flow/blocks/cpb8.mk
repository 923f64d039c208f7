# The 8-lane grade, a column every cycle.
DESIGN := cpb8
TOP_RTL := rtl/cpb8.v
LANES := 8
NUM_THREADS := 8

# OUTLINE
# Fixed at the first synthesis of cpb8: its netlist's 11,895.4 um2 with scan flops and the four macros at 54%,
# with the die at 1.3:1, gives 482 rows and 3145 sites inside a 1.08 um margin (53.8%), a die of
# 171.990 x 132.300 um.
CORE_ROWS := 482
CORE_SITES := 3145

# MACROS
# West edge of the back-to-back macro pairs, east of the core's centre line.
MACRO_PAIR_OFFSET := 4.0

# HOLD BUFFERS
# At most 11% of the scan flops, the share that 1.1's bar of 1,500 gives over cpb's 13,620 flops.
MAX_HOLD_BUFFERS := 11%

# SIMULATION
# Defines for the netlist benches, which select the grade's top.
SIM_DEFINES := CPB8

# SPARE CELLS
# Pitches in um, along a row of islands and between rows. The regular grid keeps every point of the standard-cell
# area within 14 um of an island but along the north edge, which is 14.5 um from its top row, so three islands
# are added there.
SPARE_PITCH := 24.0 20.3
SPARE_COVER := 14.0
# The flops of the registers, the register port, the reset synchronizers and the block control lie within x 4.6 to
# 48.5 um over the whole core height in the placement of release 1.2. With the islands in, placement moved two
# block-control copies to x 53.5 and 58.4 um and the core reset synchronizer to x 65 um, so the area reaches from
# the west core edge to 66 um. Its grid puts an island within 8.6 um of every point.
SPARE_CONTROL_AREA := 1.08 1.08 66.0 131.22
SPARE_CONTROL_PITCH := 15.0 13.0
