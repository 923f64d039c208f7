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
