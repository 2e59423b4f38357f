NUM_THREADS ?= 4
TABLE_DEPTH ?= 24
SIGNOFF_CORES ?= 6
PYTHON_EXE ?= python3

BUILD := build/flow
LOGS := $(BUILD)/logs
OPENROAD := openroad -exit -no_init -threads $(NUM_THREADS)

export NUM_THREADS
export TABLE_DEPTH
export TMPDIR := /tmp

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SDC := constraints/mdu_flow.sdc constraints/mdu_timing.tcl

.DELETE_ON_ERROR:
.DEFAULT_GOAL := all
.PHONY: all test ci-flow early synth floorplan pdn place flow test-flow check-floorplan check-floorplan-bad \
        check-stage check-stage-bad picture model macro-power clean FORCE

# Power copy of the macro Liberty
FLOW_HOME ?= /opt/orfs/flow
KIT_MACRO_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib
MACRO_POWER_LIB := build/macro/fakeregfile_64x64_power.lib

macro-power: $(MACRO_POWER_LIB)

$(MACRO_POWER_LIB): scripts/macro_power_lib.py
	@mkdir -p $(@D)
	python3 scripts/macro_power_lib.py --kit-lib $(KIT_MACRO_LIB) --output $@

# Every result: the layout to GDS, the views, the pictures and the whole sign-off
all: signoff picture

# Function sign-off on the RTL
test: $(MACRO_POWER_LIB)
	signoff run signoff/mdu.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/test

# The flow through placement, then its own checks and sign-off's early run
# side by side, three at a time
ci-flow: $(BUILD)/5_dpl.odb
	$(MAKE) -j3 test-flow early

early: $(BUILD)/5_dpl.odb $(MACRO_POWER_LIB)
	signoff run signoff/mdu.toml --early $(BUILD)/5_dpl.odb -j $(SIGNOFF_CORES) --out build/signoff/early

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/5_dpl.odb
flow: place
test-flow: check-floorplan check-floorplan-bad check-stage-bad

# Input stamps
# Each stage depends on a stamp that holds the hashes of its inputs and is
# rewritten only when they change. A fresh checkout, whose files are all
# newer than the restored build, then reruns only the stages whose inputs
# differ in content.
define stamp
	@mkdir -p $(@D)
	@{ echo $(STAMP_EXTRA); sha1sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis
$(BUILD)/1_synth.inputs: STAMP_EXTRA = TABLE_DEPTH=$(TABLE_DEPTH)
$(BUILD)/1_synth.inputs: flow/synth.tcl flow/config.tcl design.json $(RTL_FILES) FORCE
	$(stamp)

$(BUILD)/1_synth.v: $(BUILD)/1_synth.inputs
	@mkdir -p $(LOGS)
	yosys -q -l $(LOGS)/1_synth.log -c flow/synth.tcl
	@cat $(BUILD)/1_synth_stat.txt

# Floorplan
$(BUILD)/2_floorplan.inputs: $(BUILD)/1_synth.v flow/config.tcl flow/floorplan_settings.tcl flow/floorplan.tcl \
                             flow/macros.tcl flow/scan_replace.tcl flow/fill_band.tcl flow/pins.tcl FORCE
	$(stamp)

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.inputs
	@mkdir -p $(LOGS)
	$(OPENROAD) -log $(LOGS)/2_floorplan.log flow/floorplan.tcl

# Power grid
$(BUILD)/3_pdn.inputs: $(BUILD)/2_floorplan.odb flow/config.tcl flow/floorplan_settings.tcl flow/pdn.tcl \
                       flow/bump_map.tcl FORCE
	$(stamp)

$(BUILD)/3_pdn.odb: $(BUILD)/3_pdn.inputs
	@mkdir -p $(LOGS)
	$(OPENROAD) -log $(LOGS)/3_pdn.log flow/pdn.tcl

# Placement
$(BUILD)/4_place.inputs: $(BUILD)/3_pdn.odb flow/config.tcl flow/floorplan_settings.tcl flow/place.tcl \
                         flow/stage_checks.tcl flow/pins.tcl $(FLOW_SDC) FORCE
	$(stamp)

$(BUILD)/4_gpl.odb $(BUILD)/5_dpl.odb $(BUILD)/5_dpl.def &: $(BUILD)/4_place.inputs
	@mkdir -p $(LOGS)
	$(OPENROAD) -log $(LOGS)/4_place.log flow/place.tcl

# Floorplan checks
check-floorplan: $(BUILD)/4_gpl.odb $(BUILD)/5_dpl.odb
	@mkdir -p $(LOGS)
	$(OPENROAD) -log $(LOGS)/check_floorplan.log scripts/check_floorplan.tcl

check-floorplan-bad: $(BUILD)/4_gpl.odb $(BUILD)/5_dpl.odb
	@mkdir -p $(LOGS)
	$(OPENROAD) -log $(LOGS)/check_floorplan_bad.log scripts/check_floorplan_bad.tcl

# Stage checks alone, and on spoiled copies
check-stage: $(BUILD)/5_dpl.odb
	@mkdir -p $(LOGS)
	$(OPENROAD) -log $(LOGS)/check_stage.log flow/stage_checks.tcl

check-stage-bad: $(BUILD)/5_dpl.odb
	@mkdir -p $(LOGS)
	$(OPENROAD) -log $(LOGS)/check_stage_bad.log scripts/check_stage_bad.tcl

# Picture of the placed layout
picture: runs/placed.png

runs/placed.png: $(BUILD)/5_dpl.def scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py $< $@

model:
	$(MAKE) -C model

clean:
	rm -rf $(BUILD)

include flow/back_end.mk
