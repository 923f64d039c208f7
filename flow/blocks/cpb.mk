# The 4-lane grade, released as 1.1.
DESIGN := cpb
TOP_RTL := rtl/cpb.v
LANES := 4
NUM_THREADS := 8

# OUTLINE
# Fixed at the 4-lane RTL freeze: the frozen netlist's 9,572.7 um2 at 54%, with the die at 1.3:1, gives 432 rows
# and 2820 sites inside a 1.08 um margin, a die of 154.440 x 118.800 um.
CORE_ROWS := 432
CORE_SITES := 2820

# MACROS
# West edge of the back-to-back macro pairs, east of the core's centre line.
MACRO_PAIR_OFFSET := 4.0

# HOLD BUFFERS
MAX_HOLD_BUFFERS := 1500

# SIMULATION
# Defines for the netlist benches, which select the grade's top.
SIM_DEFINES :=

# SPARE CELLS
# Pitches in um, along a row of islands and between rows. The regular grid keeps every point of the standard-cell
# area within 14 um of an island, and islands are added beside the macros where it does not.
SPARE_PITCH := 22.0 21.7
SPARE_COVER := 14.0
# The flops of the registers, the register port, the reset synchronizers and the block control lie within x 2.9 to
# 32.1 um over the whole core height in the placement of release 1.2. The area reaches from the west core edge to
# 35 um, and its grid puts an island within 8.5 um of every point.
SPARE_CONTROL_AREA := 1.08 1.08 35.0 117.72
SPARE_CONTROL_PITCH := 14.0 12.4
