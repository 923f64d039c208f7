# Tool commands for the Makefile. Only this folder names the tools.

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
NUM_THREADS ?= 8

# SYNTHESIS
SYNTHESIS = gatesyn --run-record $(SYNTH_DIR)/run.json tools/synthesis.tcl

# PLACE AND ROUTE
ROUTER = laypnr -exit

# SIMULATION
SIMULATOR = poppy sim
# Netlists run in four states on the cells' functions, without their timing, from an option file of cell models.
NETLIST_SIMULATOR = poppy sim -nospecify --threads 4 -f
SIM_DEFINE = +define+

# EQUIVALENCE
# The job proves a netlist against the RTL in functional mode, scan held off: tools/equivalence.sh NETLIST STAGES OUT.
EQUIVALENCE = tools/equivalence.sh

# PICTURE AND GDS
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -exit
GDS_MERGE = klayout -zz -r

