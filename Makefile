SHELL := /bin/bash
.DEFAULT_GOAL := all
NUM_THREADS ?= 8
BUILD := build
PARTITION := cbfc_link_group
TOP := cbfc_top

include flow/kit.mk
include tools/tools.mk

export NUM_THREADS

RTL_COMMON := rtl/cbfc_pkg.sv rtl/cbfc_clock_gate.sv
RTL_$(PARTITION) := $(RTL_COMMON) rtl/cbfc_regfile_64x64.sv $(sort $(wildcard rtl/cbfc_lg_*.sv)) rtl/$(PARTITION).sv
RTL_$(TOP) := $(RTL_$(PARTITION)) rtl/cbfc_sram_256x64.sv $(sort $(wildcard rtl/cbfc_top_*.sv)) rtl/$(TOP).sv

SDC_$(PARTITION) ?= constraints/$(PARTITION)_func.sdc
SDC_$(TOP) ?= constraints/$(TOP)_func.sdc

MACRO_LEFS_$(PARTITION) := $(REGFILE_LEF)
MACRO_LIBS_$(PARTITION) := $(REGFILE_LIB)
VIEWS := $(BUILD)/$(PARTITION)/views
MACRO_LEFS_$(TOP) := $(RAM_LEF) $(VIEWS)/$(PARTITION).lef
MACRO_LIBS_$(TOP) := $(RAM_LIB) $(VIEWS)/$(PARTITION)_slow.lib

.PHONY: all ci ci-flow equivalence synth-% floorplan-% place-% views check-floorplan-% image-% clean-%
.SECONDEXPANSION:

all: place-$(TOP)

# ci: the partition through placement under the stage checks, its floorplan and scan targets, and its equivalence;
# the test bench and model targets join CI_TARGETS where they are defined
CI_TARGETS += ci-flow
ci: $(CI_TARGETS)

ci-flow:
	rm -f $(BUILD)/$(PARTITION)/1_floorplan.odb $(BUILD)/$(PARTITION)/2_place.odb
	$(MAKE) CI_FLOW=1 place-$(PARTITION)
	$(MAKE) check-floorplan-$(PARTITION)
	$(MAKE) equivalence

synth-%: $(BUILD)/%/synth.v ;
floorplan-%: $(BUILD)/%/1_floorplan.odb ;
place-%: $(BUILD)/%/2_place.odb ;

# environment of each step
stage_env = CORNER=slow DESIGN=$(1) RESULTS_DIR=$(BUILD)/$(1) REPORTS_DIR=$(BUILD)/$(1)/reports SDC_FILE=$(SDC_$(1)) \
            MACRO_LEFS="$(MACRO_LEFS_$(1))" MACRO_LIB_FILES="$(MACRO_LIBS_$(1))"

# synthesis, the top with its partitions as black boxes
$(BUILD)/$(PARTITION)/synth.v: $(RTL_$(PARTITION)) $(SDC_$(PARTITION)) constraints/grade.tcl tools/synth.tcl
	mkdir -p $(@D)/logs
	$(call stage_env,$(PARTITION)) OUT_DIR=$(@D) RTL_FILES="$(RTL_$(PARTITION))" $(SYNTHESIZE) > $(@D)/logs/synth.log 2>&1 || (tail -20 $(@D)/logs/synth.log; false)
	$(call synth_summary,$(@D)/logs/synth.log)

$(BUILD)/$(TOP)/synth.v: $(RTL_$(TOP)) $(SDC_$(TOP)) constraints/grade.tcl tools/synth.tcl
	mkdir -p $(@D)/logs
	$(call stage_env,$(TOP)) MACRO_LIB_FILES="$(RAM_LIB)" KEEP_HIERARCHY=1 OUT_DIR=$(@D) RTL_FILES="$(RTL_$(TOP))" BLACKBOXES=$(PARTITION) $(SYNTHESIZE) > $(@D)/logs/synth.log 2>&1 || (tail -20 $(@D)/logs/synth.log; false)
	$(call synth_summary,$(@D)/logs/synth.log)

# floorplan, power grid and scan swap
$(BUILD)/%/1_floorplan.odb: $(BUILD)/%/synth.v $$(MACRO_LEFS_$$*) flow/floorplan_$$(subst cbfc_,,$$*).tcl \
    flow/power_grid_$$(subst cbfc_,,$$*).tcl flow/$$*_settings.tcl flow/common.tcl flow/tracks.tcl flow/scan_swap.tcl
	mkdir -p $(@D)/logs
	$(call stage_env,$*) $(RUN_STAGE) flow/floorplan_$(subst cbfc_,,$*).tcl > $(@D)/logs/1_floorplan.log 2>&1 || (tail -20 $(@D)/logs/1_floorplan.log; false)

# placement and scan chains
$(BUILD)/%/2_place.odb: $(BUILD)/%/1_floorplan.odb flow/place.tcl flow/scan_stitch.tcl flow/report_placement.tcl flow/check_design.tcl
	$(call stage_env,$*) $(RUN_STAGE) flow/place.tcl > $(@D)/logs/2_place.log 2>&1 || (tail -20 $(@D)/logs/2_place.log; false)
	grep "^placement:" $(@D)/logs/2_place.log

# partition views for the top
views: $(VIEWS)/$(PARTITION).lef ;
$(VIEWS)/$(PARTITION).lef: $(BUILD)/$(PARTITION)/2_place.odb flow/write_abstract.tcl
	mkdir -p $(@D)
	$(call stage_env,$(PARTITION)) VIEWS_DIR=$(@D) TIMING_VIEWS=1 $(RUN_STAGE) flow/write_abstract.tcl > $(BUILD)/$(PARTITION)/logs/views.log 2>&1 || (tail -20 $(BUILD)/$(PARTITION)/logs/views.log; false)
$(VIEWS)/$(PARTITION)_slow.lib: $(VIEWS)/$(PARTITION).lef ;

$(BUILD)/$(TOP)/1_floorplan.odb: $(VIEWS)/$(PARTITION).lef

# floorplan and scan targets
check-floorplan-%: $(BUILD)/%/2_place.def
	python3 scripts/check_floorplan.py --design $* --def $< --settings flow/$*_settings.tcl \
	  --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS_$*)

$(BUILD)/%/2_place.def: $(BUILD)/%/2_place.odb ;

$(BUILD)/%/2_place.v: $(BUILD)/%/2_place.odb ;

clean-%:
	rm -rf $(BUILD)/$*

.SECONDARY:

# pictures
image-%: $(BUILD)/%/2_place.def
	IMAGE_DEF=$< IMAGE_PNG=$(BUILD)/$*/2_place.png MACRO_LEFS="$(MACRO_LEFS_$*)" QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/save_image.tcl > $(BUILD)/$*/logs/image.log 2>&1
