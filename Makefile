# Stages are redone when the content of their inputs changes: each stage has a stamp holding the hash of its
# inputs and of the stage before, rewritten only when that hash moves.

include tools/tools.mk

BUILD := build
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
STAMPS := $(BUILD)/stamps
SIGNOFF_CONFIG := signoff/cpb.toml

RTL := $(sort $(wildcard rtl/*.v))
SDC := constraints/cpb.sdc

export PLATFORM_DIR NUM_THREADS
export SDC_FILE := $(abspath $(SDC))
export FLOW_OUT := $(abspath $(FLOW_DIR))
export SYNTH_DIR := $(abspath $(SYNTH_DIR))
export NETLIST := $(abspath $(SYNTH_DIR)/cpb.v)
export RTL_FILES := $(abspath $(RTL))

.PHONY: all synth floorplan place cts route eco finish signoff early ci check equiv cases FORCE
all: finish

# STAMPS
INPUTS_synth := $(RTL) $(SDC) tools/synthesis.tcl tools/tools.mk
INPUTS_floorplan := $(STAMPS)/synth.sum flow/setup.tcl flow/floorplan.tcl flow/scan.tcl flow/power_grid.tcl
INPUTS_place := $(STAMPS)/floorplan.sum flow/place.tcl flow/scan.tcl
INPUTS_cts := $(STAMPS)/place.sum flow/cts.tcl
INPUTS_route := $(STAMPS)/cts.sum flow/route.tcl
INPUTS_eco := $(STAMPS)/route.sum flow/eco.tcl
INPUTS_finish := $(STAMPS)/eco.sum flow/finish.tcl flow/gds_merge.py

$(STAMPS)/floorplan.sum: $(STAMPS)/synth.sum
$(STAMPS)/place.sum: $(STAMPS)/floorplan.sum
$(STAMPS)/cts.sum: $(STAMPS)/place.sum
$(STAMPS)/route.sum: $(STAMPS)/cts.sum
$(STAMPS)/eco.sum: $(STAMPS)/route.sum
$(STAMPS)/finish.sum: $(STAMPS)/eco.sum

$(STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SYNTHESIS
synth: $(SYNTH_DIR)/cpb.v
$(SYNTH_DIR)/cpb.v: $(STAMPS)/synth.sum
	@mkdir -p $(SYNTH_DIR)
	rm -f $(SYNTH_DIR)/run.json
	$(SYNTHESIS) > $(SYNTH_DIR)/synthesis.log 2>&1

# LAYOUT
floorplan: $(FLOW_DIR)/floorplan.odb
$(FLOW_DIR)/floorplan.odb: $(STAMPS)/floorplan.sum | $(SYNTH_DIR)/cpb.v
	@mkdir -p $(FLOW_DIR)
	$(ROUTER) flow/floorplan.tcl > $(FLOW_DIR)/floorplan.log 2>&1

place: $(FLOW_DIR)/place.odb
$(FLOW_DIR)/place.odb: $(STAMPS)/place.sum | $(FLOW_DIR)/floorplan.odb
	$(ROUTER) flow/place.tcl > $(FLOW_DIR)/place.log 2>&1

cts: $(FLOW_DIR)/cts.odb
$(FLOW_DIR)/cts.odb: $(STAMPS)/cts.sum | $(FLOW_DIR)/place.odb
	$(ROUTER) flow/cts.tcl > $(FLOW_DIR)/cts.log 2>&1

route: $(FLOW_DIR)/route.odb
$(FLOW_DIR)/route.odb: $(STAMPS)/route.sum | $(FLOW_DIR)/cts.odb
	$(ROUTER) flow/route.tcl > $(FLOW_DIR)/route.log 2>&1

eco: $(FLOW_DIR)/eco.odb
$(FLOW_DIR)/eco.odb: $(STAMPS)/eco.sum | $(FLOW_DIR)/route.odb
	$(ROUTER) flow/eco.tcl > $(FLOW_DIR)/eco.log 2>&1

# HAND-OFF VIEWS
finish: $(FLOW_DIR)/cpb.gds
$(FLOW_DIR)/cpb.gds: $(STAMPS)/finish.sum | $(FLOW_DIR)/eco.odb
	FINISH_STEP=views $(ROUTER) flow/finish.tcl > $(FLOW_DIR)/finish.log 2>&1
	FINISH_STEP=timing VIEW_CORNER=ss $(ROUTER) flow/finish.tcl > $(FLOW_DIR)/view_ss.log 2>&1
	FINISH_STEP=timing VIEW_CORNER=ff $(ROUTER) flow/finish.tcl > $(FLOW_DIR)/view_ff.log 2>&1
	FINISH_STEP=picture $(PICTURE) flow/finish.tcl > $(FLOW_DIR)/picture.log 2>&1
	$(GDS_MERGE) flow/gds_merge.py -rd def=$(FLOW_DIR)/final.def -rd out=$@ -rd platform=$(PLATFORM_DIR)

# CHECKS
check: $(FLOW_DIR)/place.odb
	openroad -no_init -exit tests/check_floorplan.tcl

early: $(FLOW_DIR)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/place.def

ci: place check early

signoff: finish
	signoff run $(SIGNOFF_CONFIG)

equiv: $(SYNTH_DIR)/cpb.v
	$(REFERENCE) -o $(SYNTH_DIR)/reference.v $(RTL)
	echo "$$equivalence_job" > $(SYNTH_DIR)/equivalence.yaml
	$(EQUIVALENCE) $(SYNTH_DIR)/equivalence.yaml

cases:
	python3 model/generate_cases.py

FORCE:
