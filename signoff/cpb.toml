include = "signoff/cpb.limits.toml"
design = "design.json"

[files]
synth = "build/synth/cpb.v"
def = "build/flow/final.def"
gds = "build/flow/cpb.gds"

[[mode]]
name = "func"
sdc = ["constraints/cpb.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpb.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

# PORT BUDGETS OUTSIDE THE SPECIFICATION'S TABLE
# The decoder top releases rst_core_n from a clk_core register, timed like the prediction ports.
[[timing.port]]
name = "rst_core_n"
input_ns = [0.0, 0.360]

# Scan ports take a fifth of the period in each mode.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1778]
output_ns = [0.0, 0.1778]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# In shift the functional ports keep their functional budgets.
[[timing.port]]
name = "pred*"
modes = ["shift"]
input_ns = [0.0, 0.360]

[[timing.port]]
name = "intra*"
modes = ["shift"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = "out*"
modes = ["shift"]
output_ns = [0.0, 0.360]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
