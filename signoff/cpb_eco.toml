include = "signoff/cpb_eco.limits.toml"
design = "designs/cpb_eco.json"

[files]
synth = "build/cpb_eco/synth/cpb.v"
def = "build/cpb_eco/flow/final.def"
gds = "build/cpb_eco/flow/cpb.gds"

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

# CROSSINGS
# Each reset enters through its own two-stage synchronizer, rst_reg_n through one in each clock.
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "asynchronous assertion, release through the two-stage reset synchronizers"

# With scan_mode high the synchronizers are bypassed, so that the tester drives the reset of every flop directly.
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers in test, and the tester holds the resets steady while it shifts"

[[crossing]]
scheme = "synchroniser"
from = ["reg_req"]
to = ["register_port.request_sync.first*"]
reason = "the four-phase request is synchronized into clk_core by two flops"

[[crossing]]
scheme = "synchroniser"
from = ["register_port.acknowledge$*"]
to = ["register_port.acknowledge_sync.first*"]
reason = "the acknowledge is synchronized back into clk_reg by two flops"

[[crossing]]
scheme = "qualified"
from = ["reg_write", "reg_addr", "reg_wdata"]
to = ["register_port.access_*"]
reason = "held stable while reg_req is high, and captured only once the synchronized request has risen"

# The register-port flops close the first scan chain, so its scan output leaves from a clk_reg flop.
[[crossing]]
scheme = "other"
from = ["register_port.*"]
to = ["scan_out"]
reason = "scan_out carries the chain only while shifting, when both clocks come from the tester"

[[crossing]]
scheme = "qualified"
from = ["register_port.read_hold*"]
reason = "held from before the acknowledge rises until the next access, and taken only on the synchronized acknowledge's rise"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops and stitched into eight chains after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch ahead of the clk_reg flops at the end of the first scan chain"

[[allow]]
what = "unread_input"
names = [
    "pred_desc[25]", "pred_desc[26]", "pred_desc[27]", "pred_desc[28]", "pred_desc[29]", "pred_desc[30]",
    "pred_desc[31]", "pred_desc[32]", "pred_desc[33]", "pred_desc[34]", "pred_desc[35]", "pred_desc[36]",
    "pred_desc[37]", "pred_desc[38]", "pred_desc[39]", "pred_desc[40]", "pred_desc[41]", "pred_desc[42]",
    "pred_desc[43]", "pred_desc[44]", "pred_desc[45]", "pred_desc[46]", "pred_desc[47]",
]
reason = "bits 47:25 of the block descriptor are reserved and ignored, as the specification's descriptor table states"

# OUTLINE
# Fixed at RTL freeze, as the specification derives it.
[[goal]]
figure = "die_width_um"
min = 154.43
max = 154.45

[[goal]]
figure = "die_height_um"
min = 118.79
max = 118.81

# POWER
# Release 1.1 gates the buffer macros' clocks for at most 45 mW on the workload at TT. The figure rests on the
# macro's typical-only model, so it is an estimate.
[[goal]]
figure = "power_mw"
max = 45.0
