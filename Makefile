# Stages are redone when the content of their inputs changes: each stage has a stamp holding the hash of its
# inputs and of the stage before, rewritten only when that hash moves.

# BLOCK
# make BLOCK=cpb8 builds the 8-lane grade. Each block has its settings in flow/blocks and its own build folder.
# make BLOCK=cpb_eco or cpb8_eco builds revision 2 of a grade from revision 2's RTL, in the outline and with the
# pins of that grade. make BLOCK=cpb_fast builds the 1.25 GHz grade of the 4-lane block from revision 2's RTL,
# make BLOCK=cpb_compact the compact derivative of the 4-lane block, from revision 2's RTL in an outline of its own,
# and make BLOCK=cpb_flopbuf the macro-less derivative, from revision 2's RTL with the delay buffer in flops.
BLOCK ?= cpb
BLOCK_SETTINGS := flow/blocks/$(BLOCK).mk

# GRADE SETTINGS
# Settings that only the speed grade or a derivative gives. Left unset, each step keeps the released behaviour: the
# constraints' period of 889 ps, synthesis at medium effort, the read clock gates one level above the leaf buffers, an
# LVT tree, placement at a target density of 0.62, the floorplan check's released utilization bounds, Liberty
# libraries named after the design, and the buffer macros behind their wrapper with their placement, halos, power grid
# and clock reports, with no placement region for the slices or the control logic. Each is cleared before the block's settings are read, so that one taken
# from the environment, or from the make of another block that calls this one, never reaches a block that does not set
# it; only those that the block sets are passed to the steps.
GRADE_SETTINGS := CORE_PERIOD SYNTH_EFFORT VIEW_LIBRARY UTILIZATION_PLACED UTILIZATION_FINAL \
    MACRO_READ_CLOCK_LEVELS CTS_BUFFER_FLAVOUR PLACE_DENSITY FLOP_BUFFER SLICE_REGION CONTROL_REGION
$(foreach setting,$(GRADE_SETTINGS),$(eval $(setting) :=))
include $(BLOCK_SETTINGS)
$(foreach setting,$(GRADE_SETTINGS),$(if $($(setting)),$(eval export $(setting)),$(eval unexport $(setting))))
include tools/tools.mk

BUILD := build/$(BLOCK)
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
STAMPS := $(BUILD)/stamps
SIGNOFF_CONFIG := signoff/$(BLOCK).toml

RTL := $(sort $(TOP_RTL) rtl/cpb.v $(wildcard rtl/cpb_*.v))

# REVISION 2
# The ECO's RTL and bench changes are patches in eco/, applied to a copy of rtl/ and tb/ in build/revision2. The
# copy is made again whenever a patch or a frozen file changes.
REVISION2 := build/revision2
REVISION2_SOURCES := $(wildcard rtl/*.v) tb/cpb_tb.sv tb/cpb_tb.f eco/rtl.patch eco/tb.patch
.PHONY: revision2
revision2: $(REVISION2)/copy.sum
# The sum goes to a file of the shell's own, since two blocks may check the copy at once.
$(REVISION2)/copy.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(REVISION2_SOURCES) | sha256sum > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else \
	    rm -rf $(@D)/rtl $(@D)/tb && cp -r rtl tb $(@D)/ && \
	    patch -s -p1 -d $(@D) < eco/rtl.patch && patch -s -p1 -d $(@D) < eco/tb.patch && mv $@.$$$$ $@; fi

# A block takes revision 2's RTL when its settings set FROM_REVISION2.
REVISION2_RTL := $(FROM_REVISION2)
ifneq ($(REVISION2_RTL),)
RTL := $(addprefix $(REVISION2)/,$(RTL))
$(RTL): $(REVISION2)/copy.sum
$(STAMPS)/synth.sum: $(REVISION2)/copy.sum
endif

# FLOP BUFFER
# The macro-less derivative takes the slice named by FLOP_BUFFER in place of the macro wrapper.
ifneq ($(FLOP_BUFFER),)
RTL := $(filter-out %/cpb_buffer_ram.v,$(RTL)) $(FLOP_BUFFER)
endif
SDC := constraints/cpb.sdc

export PLATFORM_DIR NUM_THREADS DESIGN LANES CORE_ROWS CORE_SITES MACRO_PAIR_OFFSET
export SPARE_PITCH SPARE_CONTROL_AREA SPARE_CONTROL_PITCH SPARE_COVER

export SDC_FILE := $(abspath $(SDC))
export FLOW_OUT := $(abspath $(FLOW_DIR))
export SYNTH_DIR := $(abspath $(SYNTH_DIR))
export NETLIST := $(abspath $(SYNTH_DIR)/$(DESIGN).v)
export RTL_FILES := $(abspath $(RTL))

.PHONY: all synth floorplan place cts route eco finish signoff early check equiv cases FORCE
all: finish

# STAMPS
INPUTS_synth := $(RTL) $(SDC) tools/synthesis.tcl tools/tools.mk $(BLOCK_SETTINGS)
INPUTS_floorplan := $(STAMPS)/synth.sum $(BLOCK_SETTINGS) flow/setup.tcl flow/floorplan.tcl flow/scan.tcl flow/power_grid.tcl \
    flow/spare_cells.tcl
INPUTS_place := $(STAMPS)/floorplan.sum flow/place.tcl flow/scan.tcl
INPUTS_cts := $(STAMPS)/place.sum flow/cts.tcl flow/macro_clock_report.tcl flow/read_clock_report.tcl \
    flow/slice_clock_report.tcl
INPUTS_route := $(STAMPS)/cts.sum flow/route.tcl
INPUTS_eco := $(STAMPS)/route.sum flow/eco.tcl flow/macro_clock_report.tcl flow/read_clock_report.tcl \
    flow/slice_clock_report.tcl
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
synth: $(NETLIST)
$(NETLIST): $(STAMPS)/synth.sum
	@mkdir -p $(SYNTH_DIR)
	rm -f $(SYNTH_DIR)/run.json
	$(SYNTHESIS) > $(SYNTH_DIR)/synthesis.log 2>&1

# LAYOUT
floorplan: $(FLOW_DIR)/floorplan.odb
$(FLOW_DIR)/floorplan.odb: $(STAMPS)/floorplan.sum | $(NETLIST)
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

LAYOUT_CHECK_INPUT := $(FLOW_DIR)/place.odb

# HAND-OFF VIEWS
# Every view comes from the ECO database, which the sign-off judges. Each mode's SDC and each corner's Liberty view
# is written in a session of its own, so that nothing of another mode or corner leaks into it.
VIEW_SDC := constraints/cpb_view.sdc
HANDOFF := $(addprefix $(FLOW_DIR)/$(DESIGN),.gds .lef .v _ss.spef _ff.spef _ss.lib _ff.lib _func.sdc _shift.sdc)
LAYOUT_VIEWS := $(FLOW_DIR)/final.def $(addprefix $(FLOW_DIR)/$(DESIGN),.v .lef _ss.spef _ff.spef)

INPUTS_liberty := $(STAMPS)/eco.sum flow/finish.tcl flow/setup.tcl $(VIEW_SDC)
INPUTS_gds := $(STAMPS)/finish.sum flow/gds_merge.py
$(STAMPS)/liberty.sum: $(STAMPS)/eco.sum
$(STAMPS)/gds.sum: $(STAMPS)/finish.sum

finish: $(HANDOFF)

$(LAYOUT_VIEWS) &: $(STAMPS)/finish.sum | $(FLOW_DIR)/eco.odb
	FINISH_STEP=views $(ROUTER) flow/finish.tcl > $(FLOW_DIR)/finish.log 2>&1

$(FLOW_DIR)/$(DESIGN)_%.sdc: $(STAMPS)/finish.sum | $(FLOW_DIR)/eco.odb
	FINISH_STEP=sdc SDC_MODE=$* $(ROUTER) flow/finish.tcl > $(FLOW_DIR)/sdc_$*.log 2>&1

$(FLOW_DIR)/$(DESIGN)_%.lib: $(STAMPS)/liberty.sum | $(FLOW_DIR)/eco.odb
	FINISH_STEP=timing VIEW_CORNER=$* VIEW_SDC_FILE=$(abspath $(VIEW_SDC)) $(ROUTER) flow/finish.tcl \
	    > $(FLOW_DIR)/view_$*.log 2>&1

$(FLOW_DIR)/$(DESIGN).gds: $(STAMPS)/gds.sum | $(FLOW_DIR)/final.def
	FINISH_STEP=picture $(PICTURE) flow/finish.tcl > $(FLOW_DIR)/picture.log 2>&1
	$(GDS_MERGE) flow/gds_merge.py -rd def=$(FLOW_DIR)/final.def -rd out=$@ -rd top=$(DESIGN) \
	    -rd platform=$(PLATFORM_DIR)

# Every port has its arcs in both Liberty views, and the views carry the grade's library names. The check fails on
# a view with one arc taken out, and on one named for another grade.
.PHONY: check-views check-views-fault
VIEW_LIBRARY_NAME := $(or $(VIEW_LIBRARY),$(DESIGN))
check-views: $(FLOW_DIR)/$(DESIGN).v $(FLOW_DIR)/$(DESIGN)_ss.lib $(FLOW_DIR)/$(DESIGN)_ff.lib
	@$(call check_line,every port with its arcs in both Liberty views$(comma) libraries $(VIEW_LIBRARY_NAME)_ss and _ff,$(CHECKS)/views.txt,python3 \
	    tests/check_views.py --library $(VIEW_LIBRARY_NAME) $(SIGNOFF_CONFIG) $(FLOW_DIR)/$(DESIGN).v \
	    $(FLOW_DIR)/$(DESIGN)_ss.lib $(FLOW_DIR)/$(DESIGN)_ff.lib)

check-views-fault: $(FLOW_DIR)/$(DESIGN).v $(FLOW_DIR)/$(DESIGN)_ss.lib $(FLOW_DIR)/$(DESIGN)_ff.lib
	@mkdir -p $(FAULTS)/renamed
	@python3 tests/faulty_view.py $(FLOW_DIR)/$(DESIGN)_ff.lib $(FAULTS)/$(DESIGN)_ff.lib rst_reg_n hold_rising
	@sed '0,/^library *(/ s/^library *([^)]*)/library (other_grade_ff)/' $(FLOW_DIR)/$(DESIGN)_ff.lib \
	    > $(FAULTS)/renamed/$(DESIGN)_ff.lib
	@! cmp -s $(FLOW_DIR)/$(DESIGN)_ff.lib $(FAULTS)/renamed/$(DESIGN)_ff.lib
	@status=0; \
	$(call fault_line,hold arcs of rst_reg_n taken out of the FF view,$(FAULTS)/views.txt,rst_reg_n: input without, \
	    python3 tests/check_views.py --library $(VIEW_LIBRARY_NAME) $(SIGNOFF_CONFIG) $(FLOW_DIR)/$(DESIGN).v \
	    $(FLOW_DIR)/$(DESIGN)_ss.lib $(FAULTS)/$(DESIGN)_ff.lib) || status=1; \
	$(call fault_line,FF view named for another grade,$(FAULTS)/views_renamed.txt,library named other_grade_ff, \
	    python3 tests/check_views.py --library $(VIEW_LIBRARY_NAME) $(SIGNOFF_CONFIG) $(FLOW_DIR)/$(DESIGN).v \
	    $(FLOW_DIR)/$(DESIGN)_ss.lib $(FAULTS)/renamed/$(DESIGN)_ff.lib) || status=1; \
	exit $$status

# Revision 2 of a grade, the speed grade and the macro-less derivative take the abstract of the grade whose place
# they drop into (ABSTRACT_BLOCK): outline, pins and obstructions. The check fails on an abstract with one pin moved.
ifdef ABSTRACT_BLOCK
check-views: check-abstract
check-views-fault: check-abstract-fault
endif
ABSTRACT_REFERENCE := build/$(ABSTRACT_BLOCK)/flow/$(DESIGN).lef
.PHONY: check-abstract check-abstract-fault abstract-reference
abstract-reference:
	@$(MAKE) --no-print-directory BLOCK=$(ABSTRACT_BLOCK) $(ABSTRACT_REFERENCE)

check-abstract: $(FLOW_DIR)/$(DESIGN).lef abstract-reference
	@$(call check_line,abstract equal to $(ABSTRACT_BLOCK)'s in outline$(comma) pins and obstructions,$(CHECKS)/abstract.txt,python3 \
	    tests/check_lef_equal.py $(ABSTRACT_REFERENCE) $(FLOW_DIR)/$(DESIGN).lef)

check-abstract-fault: $(FLOW_DIR)/$(DESIGN).lef abstract-reference
	@mkdir -p $(FAULTS)
	@awk '/^  PIN / && !moved {pin = 1} pin && /^ *RECT/ {$$3 = $$3 + 0.192; $$5 = $$5 + 0.192; moved = 1; pin = 0} {print}' \
	    $(FLOW_DIR)/$(DESIGN).lef > $(FAULTS)/$(DESIGN).lef
	@$(call fault_line,one pin of the abstract moved,$(FAULTS)/abstract.txt,FAIL  pins,python3 \
	    tests/check_lef_equal.py $(ABSTRACT_REFERENCE) $(FAULTS)/$(DESIGN).lef)

# A derivative in an outline of its own keeps the pin plan of the grade named by PIN_PLAN_BLOCK: the same pins, with
# the same directions, uses and layers, on the same edges in the same order. The check fails on an abstract with
# two pins of the west edge swapped.
ifdef PIN_PLAN_BLOCK
check-views: check-pin-plan
check-views-fault: check-pin-plan-fault
endif
PIN_PLAN_REFERENCE := build/$(PIN_PLAN_BLOCK)/flow/$(DESIGN).lef
.PHONY: check-pin-plan check-pin-plan-fault pin-plan-reference
pin-plan-reference:
	@$(MAKE) --no-print-directory BLOCK=$(PIN_PLAN_BLOCK) $(PIN_PLAN_REFERENCE)

check-pin-plan: $(FLOW_DIR)/$(DESIGN).lef pin-plan-reference
	@$(call check_line,pins$(comma) edges and pin order equal to $(PIN_PLAN_BLOCK)'s in an outline of its own,$(CHECKS)/pin_plan.txt,python3 \
	    tests/check_pin_plan.py $(PIN_PLAN_REFERENCE) $(FLOW_DIR)/$(DESIGN).lef)

check-pin-plan-fault: $(FLOW_DIR)/$(DESIGN).lef pin-plan-reference
	@mkdir -p $(FAULTS)
	@awk -v a='pred0_data[0]' -v b='pred1_data[0]' \
	    'NR == FNR {if ($$1 == "PIN") pin = $$2; if ($$1 == "RECT" && (pin == a || pin == b) && !(pin in rect)) rect[pin] = $$0; next} \
	    $$1 == "PIN" {pin = $$2} \
	    $$1 == "RECT" && pin == a && !done_a {print rect[b]; done_a = 1; next} \
	    $$1 == "RECT" && pin == b && !done_b {print rect[a]; done_b = 1; next} {print}' \
	    $(FLOW_DIR)/$(DESIGN).lef $(FLOW_DIR)/$(DESIGN).lef > $(FAULTS)/pin_plan_$(DESIGN).lef
	@! cmp -s $(FLOW_DIR)/$(DESIGN).lef $(FAULTS)/pin_plan_$(DESIGN).lef
	@$(call fault_line,two pins of the west edge swapped,$(FAULTS)/pin_plan.txt,FAIL  pin order on the west edge,python3 \
	    tests/check_pin_plan.py $(PIN_PLAN_REFERENCE) $(FAULTS)/pin_plan_$(DESIGN).lef)

# CHECKS
check: $(LAYOUT_CHECK_INPUT)
	openroad -no_init -exit tests/check_floorplan.tcl

early: $(FLOW_DIR)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/place.def --out $(BUILD)/signoff_early

# The sign-off command judges the block, then the project's own checks run on the final layout. Both must pass.
# make signoff does so for both grades, for revision 2 of each, for the speed grade and for both derivatives, make
# signoff-block for BLOCK alone.
.PHONY: signoff-block
signoff:
	@status=0; \
	for block in cpb cpb8 cpb_eco cpb8_eco cpb_fast cpb_compact cpb_flopbuf; do $(MAKE) --no-print-directory BLOCK=$$block signoff-block || status=1; done; \
	exit $$status

signoff-block: finish picture
	signoff run $(SIGNOFF_CONFIG); status=$$?; \
	$(MAKE) --no-print-directory project-checks || status=1; \
	CHECK_DEF=$(FLOW_DIR)/final.def $(MAKE) --no-print-directory check || status=1; \
	$(MAKE) --no-print-directory check-views check-views-fault || status=1; \
	exit $$status

# The placed netlist, scan stitched and repaired, against the RTL.
equiv: $(FLOW_DIR)/place.odb
	$(EQUIVALENCE) $(FLOW_DIR)/place.v $(SYNTH_DIR)/stages $(BUILD)/equiv

cases:
	python3 model/generate_cases.py

FORCE:

# CONTINUOUS INTEGRATION
# make test is the project's test command: the model's unit tests and the bench vectors against their generator,
# then at each block, side by side: the lock, design, bench, coverage and mutants by the sign-off command, the flow
# through global placement with its checks, the early sign-off of the placed design and equivalence of the placed
# netlist with the RTL. At revision 2 of each grade the lock, design, bench, coverage and mutants run on the
# patched copy, and the speed grade and the derivatives run all of the block checks on it. The function checks run
# once for blocks whose design descriptions are equal, so the compact derivative takes those of cpb_eco.
.PHONY: test model-test cases-check function
test:
	tests/run_checks.sh model-test cases-check -- cpb cpb8 cpb_eco cpb8_eco cpb_fast cpb_compact cpb_flopbuf

model-test:
	python3 -m pytest -q tests/test_model.py

cases-check:
	python3 model/generate_cases.py
	git diff --exit-code --stat -- tests/cases

function: $(if $(REVISION2_RTL),revision2)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff_function

# PROJECT CHECKS
# Checks that the sign-off command does not make, run after it. Each prints one line and keeps its output in
# build/checks. The layout checks take the final layout once it exists, the placed one before.
.PHONY: project-checks scan-flush x-check fanout slvt hold-buffers spares check-faults
CHECKS := $(BUILD)/checks
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
CELL_LIST := $(CHECKS)/cells/cells.f
LAYOUT_DEF = $(firstword $(wildcard $(FLOW_DIR)/final.def) $(FLOW_DIR)/place.def)
LAYOUT_NETLIST = $(firstword $(wildcard $(FLOW_DIR)/$(DESIGN).v) $(FLOW_DIR)/place.v)
SCAN_CHAINS := $(FLOW_DIR)/scan_chains.txt

project-checks:
	@$(MAKE) --no-print-directory -k scan-flush x-check fanout slvt hold-buffers spares

# The kit models its RVT cells only. The LVT and SLVT cells get copies under their own names, without the
# primitives that the RVT files define already, so the RVT files come first in the list whatever the paths.
$(CELL_LIST): $(wildcard $(CELL_MODELS)/*.v)
	@mkdir -p $(@D)
	@for threshold in L SL; do \
	    for model in $(CELL_MODELS)/asap7sc7p5t_*.v $(CELL_MODELS)/empty.v; do \
	        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$threshold/g" $$model \
	            | awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' \
	            > $(@D)/$$(basename $$model .v)_$$threshold.v; \
	    done; \
	done
	@ls $(CELL_MODELS)/asap7sc7p5t_*.v $(CELL_MODELS)/empty.v > $@.new
	@ls $(abspath $(@D))/*_L.v $(abspath $(@D))/*_SL.v >> $@.new
	@mv $@.new $@

# name, report, command
check_line = mkdir -p $(CHECKS); if $(3) > $(2) 2>&1; then echo "PASS  $(1)"; \
    else echo "FAIL  $(1) (see $(2))"; tail -n 4 $(2) | sed 's/^/      /'; false; fi
NETLIST_DEFINES := $(addprefix $(SIM_DEFINE),$(SIM_DEFINES))
scan_flush_run = test -f $(2) && $(NETLIST_SIMULATOR) $(CELL_LIST) sim/fakeregfile_64x64.v $(1) tests/scan_flush_tb.sv \
    --top scan_flush_tb $(NETLIST_DEFINES) +chains=$(2)
x_check_run = $(NETLIST_SIMULATOR) $(CELL_LIST) sim/fakeregfile_64x64.v $(1) tests/x_check_tb.sv --top x_check_tb \
    $(NETLIST_DEFINES)
layout_check_run = test -f $(2) && CHECK_DEF=$(2) openroad -no_init -exit $(1)

scan-flush: $(CELL_LIST)
	@$(call check_line,scan flush of every chain in $(LAYOUT_NETLIST),$(CHECKS)/scan_flush.txt,$(call scan_flush_run,$(LAYOUT_NETLIST),$(SCAN_CHAINS)))

x-check: $(CELL_LIST)
	@status=0; \
	$(call check_line,four-state reset of $(NETLIST),$(CHECKS)/x_check_synth.txt,$(call x_check_run,$(NETLIST))) || status=1; \
	$(call check_line,four-state reset of $(LAYOUT_NETLIST),$(CHECKS)/x_check_layout.txt,$(call x_check_run,$(LAYOUT_NETLIST))) || status=1; \
	exit $$status

fanout:
	@$(call check_line,offset and mode copy registers within 24 loads in $(LAYOUT_DEF),$(CHECKS)/fanout.txt,$(call layout_check_run,tests/check_fanout.tcl,$(LAYOUT_DEF)))

slvt:
	@$(call check_line,SLVT share within 32% in $(LAYOUT_DEF),$(CHECKS)/slvt.txt,$(call layout_check_run,tests/check_slvt.tcl,$(LAYOUT_DEF)))

# Release 1.1 stitches the scan chains by clock gate, which must keep the hold buffers within the block's bar: a
# count, or a share of the scan flops.
hold-buffers:
	@$(call check_line,at most $(MAX_HOLD_BUFFERS) hold buffers in $(LAYOUT_NETLIST),$(CHECKS)/hold_buffers.txt,python3 \
	    tests/count_hold_buffers.py $(LAYOUT_NETLIST) $(MAX_HOLD_BUFFERS))
	@sed -n '/^hold buffers/p' $(CHECKS)/hold_buffers.txt | sed 's/^/      /'

# Release 1.3 puts spare-cell islands into the base layout, fixed before placement.
spares:
	@$(call check_line,spare-cell islands$(comma) ties$(comma) cover and control area in $(LAYOUT_DEF),$(CHECKS)/spares.txt,$(call layout_check_run,tests/check_spares.tcl,$(LAYOUT_DEF)))
	@sed -n '/^islands:/p; /^used spare gates:/p' $(CHECKS)/spares.txt | sed 's/^/      /'

# FAULTS
# Every check above must fail on a copy of its input with one fault in it, and fail for that fault: the report
# must hold the check's own finding, so that a check that cannot run does not count.
FAULTS := $(CHECKS)/faults

# name, report, finding, command
# Findings are separated by |, and the report must hold every one.
fault_line = mkdir -p $(FAULTS); if $(4) > $(2) 2>&1; then echo "FAIL  $(1) not found (see $(2))"; false; \
    elif printf '%s\n' "$(3)" | tr '|' '\n' | while read -r finding; do grep -q "$$finding" $(2) || exit 1; done; \
    then echo "PASS  $(1) found"; else echo "FAIL  $(1): the check did not run or missed a fault (see $(2))"; false; fi

comma := ,
FLOORPLAN_FINDINGS := FAIL  no signal wire above M7|$(if $(FLOP_BUFFER),FAIL  slice 0 in the north half,flush with the north core edge)|\
    FAIL  prediction pins in one band|FAIL  output pins in one band|FAIL  chain lengths|FAIL  VDD and VSS straps|FAIL  supply pins|\
    FAIL  no supply wire on M7
UTILIZATION_FINDINGS := FAIL  utilization .* at placement, bounds 0 to 1|FAIL  utilization .* in .*, bounds 0 to 1
SPARES_FINDINGS := FAIL  spare cells all RVT|FAIL  every input of the|FAIL  cover|FAIL  control area
check-faults: $(CELL_LIST)
	@mkdir -p $(FAULTS)
	@sed '/offset_broadcast.offset_x\[0\]\$$_DFF[A-Z_]* /,/;/ s/\.SI([^)]*)/.SI(1'\''b0)/' $(LAYOUT_NETLIST) > $(FAULTS)/broken_chain.v
	@! cmp -s $(LAYOUT_NETLIST) $(FAULTS)/broken_chain.v
	@awk '$$2 == 2 {$$4 = $$4 - 4} {print}' $(SCAN_CHAINS) > $(FAULTS)/short_record.txt
	@bar=$$(python3 tests/count_hold_buffers.py --bar $(LAYOUT_NETLIST) $(MAX_HOLD_BUFFERS) | tail -n 1) && \
	    python3 tests/extra_hold_buffers.py $(LAYOUT_NETLIST) $(FAULTS)/extra_hold_buffers.v $$((bar + 1))
	@sed 's/(rst_core_n)/(1'\''b1)/' $(LAYOUT_NETLIST) > $(FAULTS)/no_core_reset.v
	@! cmp -s $(LAYOUT_NETLIST) $(FAULTS)/no_core_reset.v
	@for fault in fanout slvt floorplan spares; do \
	    CHECK_DEF=$(LAYOUT_DEF) FAULT=$$fault FAULTY_DEF=$(FAULTS)/$$fault.def \
	        openroad -no_init -exit tests/faulty_layout.tcl > $(FAULTS)/$$fault.log 2>&1 || exit 1; \
	done
	@status=0; \
	$(call fault_line,scan chain broken at one flop,$(FAULTS)/broken_chain.txt,FAILS: expected length,$(call scan_flush_run,$(FAULTS)/broken_chain.v,$(SCAN_CHAINS))) || status=1; \
	$(call fault_line,chain record four flops short,$(FAULTS)/short_chain.txt,flushes as length,$(call scan_flush_run,$(LAYOUT_NETLIST),$(FAULTS)/short_record.txt)) || status=1; \
	$(call fault_line,hold buffers one past the bar added,$(FAULTS)/hold_buffers.txt,hold buffers. more than,python3 tests/count_hold_buffers.py $(FAULTS)/extra_hold_buffers.v $(MAX_HOLD_BUFFERS)) || status=1; \
	$(call fault_line,core reset tied off,$(FAULTS)/no_core_reset.txt,out_valid or out_start unknown,$(call x_check_run,$(FAULTS)/no_core_reset.v)) || status=1; \
	$(call fault_line,offset and mode copy registers with 30 more loads,$(FAULTS)/fanout.txt,drive more than 24 loads,$(call layout_check_run,tests/check_fanout.tcl,$(FAULTS)/fanout.def)) || status=1; \
	$(call fault_line,half the RVT cells made SLVT,$(FAULTS)/slvt.txt,FAIL  SLVT,$(call layout_check_run,tests/check_slvt.tcl,$(FAULTS)/slvt.def)) || status=1; \
	$(call fault_line,floorplan faults ($(if $(FLOP_BUFFER),buffer slice 0 moved south,macro off the core edge)$(comma) signal wire on M8$(comma) pins out of their band$(comma) unequal chains$(comma) supply straps off M8 and M9),$(FAULTS)/floorplan.txt,$(FLOORPLAN_FINDINGS),$(call layout_check_run,tests/check_floorplan.tcl,$(FAULTS)/floorplan.def)) || status=1; \
	$(call fault_line,spare faults (the centre island and those near a control register moved onto another$(comma) a gate made SLVT$(comma) an input off its tie),$(FAULTS)/spares.txt,$(SPARES_FINDINGS),$(call layout_check_run,tests/check_spares.tcl,$(FAULTS)/spares.def)) || status=1; \
	$(call fault_line,utilization bounds of 0 to 1% after placement and at the end,$(FAULTS)/utilization.txt,$(UTILIZATION_FINDINGS),test -f $(LAYOUT_DEF) && UTILIZATION_PLACED="0 1" UTILIZATION_FINAL="0 1" CHECK_DEF=$(LAYOUT_DEF) openroad -no_init -exit tests/check_floorplan.tcl) || status=1; \
	$(if $(FLOP_BUFFER),$(MAKE) --no-print-directory slice-fault || status=1;) \
	exit $$status

# LAYOUT PICTURE
# Registers and macros of the final layout coloured by unit; runs/$(DESIGN)_layout.png is a copy of it.
.PHONY: picture
picture: $(FLOW_DIR)/$(DESIGN)_units.png
$(FLOW_DIR)/$(DESIGN)_units.png: $(FLOW_DIR)/$(DESIGN).gds flow/picture_dump.tcl flow/picture.py
	openroad -no_init -exit flow/picture_dump.tcl > $(FLOW_DIR)/picture_dump.log 2>&1
	klayout -zz -r flow/picture.py -rd instances=$(FLOW_DIR)/instances.txt -rd top=$(DESIGN) \
	    -rd out=$(abspath $@)

# The same picture of the first placement, where a unit spread over another shows before the clock tree.
.PHONY: placement-picture
placement-picture: $(FLOW_DIR)/$(DESIGN)_placement.png
$(FLOW_DIR)/$(DESIGN)_placement.png: $(FLOW_DIR)/place.def flow/picture_dump.tcl flow/picture.py
	PICTURE_DEF=$(abspath $<) PICTURE_INSTANCES=$(abspath $(FLOW_DIR)/place_instances.txt) \
	    openroad -no_init -exit flow/picture_dump.tcl > $(FLOW_DIR)/placement_dump.log 2>&1
	klayout -zz -r flow/picture.py -rd instances=$(FLOW_DIR)/place_instances.txt -rd top=$(DESIGN) \
	    -rd out=$(abspath $@)

# ROW BUDGET
# The rows' area of the floorplan against the movable cells, and the density floor that placement must clear.
.PHONY: row-budget
row-budget: $(FLOW_DIR)/floorplan.odb
	@$(ROUTER) flow/row_budget.tcl 2>&1 | grep '^row budget'

# CONGESTION PICTURE
# The routing demand of the global route's guides per gcell, as a share of the tracks left to the block, for the run
# records: runs/cpb_compact_congestion.png is a copy of the compact derivative's.
.PHONY: congestion-picture
congestion-picture: $(FLOW_DIR)/$(DESIGN)_congestion.png
$(FLOW_DIR)/$(DESIGN)_congestion.png: $(FLOW_DIR)/route.odb flow/route_guides.tcl flow/congestion_picture.py
	$(ROUTER) flow/route_guides.tcl > $(FLOW_DIR)/route_guides.log 2>&1
	klayout -zz -r flow/congestion_picture.py -rd guides=$(FLOW_DIR)/route.guides -rd grid=$(FLOW_DIR)/route_grid.txt \
	    -rd out=$(abspath $@) -rd title="$(BLOCK): global route demand per gcell, share of tracks" \
	    > $(FLOW_DIR)/congestion.log 2>&1
	@cat $(FLOW_DIR)/congestion.log

# BENCH IN THE FOUR-STATE SIMULATOR
# The sign-off command runs every bench run itself. This runs one of them, make sim TEST=NAME, in four states, on
# the patched copy at a revision 2 block.
.PHONY: sim
TEST ?= workload
SIM_LIST := tb/cpb_tb.f
ifneq ($(REVISION2_RTL),)
SIM_LIST := $(REVISION2)/cpb_tb.f
$(SIM_LIST): $(REVISION2)/copy.sum
	sed -E 's#^(rtl|tb)/#$(REVISION2)/\1/#' tb/cpb_tb.f > $@
endif

# The macro-less derivative simulates its slice in place of the macro wrapper and the macro's model.
ifneq ($(FLOP_BUFFER),)
FLOP_BUFFER_LIST := $(BUILD)/cpb_tb.f
$(FLOP_BUFFER_LIST): $(SIM_LIST) $(FLOP_BUFFER)
	@mkdir -p $(@D)
	sed -e 's#^.*/cpb_buffer_ram.v$$#$(FLOP_BUFFER)#' -e '/fakeregfile_64x64/d' $< > $@
SIM_LIST := $(FLOP_BUFFER_LIST)
endif

sim: $(SIM_LIST)
	$(SIMULATOR) -f $(SIM_LIST) $(filter-out rtl/cpb.v,$(TOP_RTL)) $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	    --top cpb_tb --seed 1 $(NETLIST_DEFINES) +test=$(TEST)

# SLICE FAULT
# The slice's read-side check must stop the workload on a copy whose index is taken from address bits 3:0.
.PHONY: slice-fault
slice-fault: $(FLOP_BUFFER_LIST)
	@$(call fault_line,slice index taken from address bits 3:0,$(FAULTS)/slice_index.txt,buffer slice .* not 27 cycles before,tests/slice_index_fault.sh \
	    $(FLOP_BUFFER) $(FAULTS)/slice_index $(SIMULATOR) -f $(FLOP_BUFFER_LIST) \
	    $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v --top cpb_tb --seed 1)
