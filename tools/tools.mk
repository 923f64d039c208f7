# Tool commands for the Makefile. Only this folder names the tools.

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
NUM_THREADS ?= 8

# SYNTHESIS
SYNTHESIS = gatesyn --run-record $(SYNTH_DIR)/run.json tools/synthesis.tcl

# PLACE AND ROUTE
ROUTER = laypnr -exit

# SIMULATION
SIMULATOR = poppy sim

# EQUIVALENCE
# The job proves the synthesized netlist against the RTL in functional mode, scan held off.
EQUIVALENCE = eqcheck --threads $(NUM_THREADS) --config

define equivalence_job
input_paths: [$(abspath $(SYNTH_DIR))/reference.v, $(abspath $(SYNTH_DIR))/cpb.v]
verilog_design1_top: cpb
verilog_design2_top: cpb
liberty_files: [$(LIBERTY_LIST)]
clock: [clk_core, clk_reg]
constants: {scan_en: 0, scan_mode: 0}
control_rule: off
report_json: $(abspath $(SYNTH_DIR))/equivalence.json
endef
export equivalence_job

# PICTURE AND GDS
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -exit
GDS_MERGE = klayout -zz -r

# The reference for equivalence is the RTL as read, with the buffer macro as a box.
REFERENCE = gatesyn ref --top cpb --blackbox fakeregfile_64x64
