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
