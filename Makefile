SHELL := /bin/bash
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
NUM_THREADS ?= 8
BUILD := build
PARTITION := cbfc_link_group
TOP := cbfc_top
LEVELS := $(PARTITION) $(TOP)

include flow/kit.mk
include tools/tools.mk
include tools/four_state.mk
include verify.mk

export NUM_THREADS

RTL_COMMON := rtl/cbfc_pkg.sv rtl/cbfc_clock_gate.sv
RTL_$(PARTITION) := $(RTL_COMMON) rtl/cbfc_regfile_64x64.sv $(sort $(wildcard rtl/cbfc_lg_*.sv)) rtl/$(PARTITION).sv
RTL_$(TOP) := $(RTL_$(PARTITION)) rtl/cbfc_sram_256x64.sv $(sort $(wildcard rtl/cbfc_top_*.sv)) rtl/$(TOP).sv

SDC_$(PARTITION) ?= constraints/$(PARTITION)_func.sdc
SDC_$(TOP) ?= constraints/$(TOP)_func.sdc
SDC_FILES_$(PARTITION) = $(SDC_$(PARTITION)) constraints/grade.tcl
SDC_FILES_$(TOP) = $(SDC_$(TOP)) constraints/grade.tcl constraints/partition_model.tcl

# macros, the partition's timing views by corner
VIEWS := $(BUILD)/$(PARTITION)/views
CORNER_NAMES := slow fast typical
MACRO_LEFS_$(PARTITION) := $(REGFILE_LEF)
MACRO_LEFS_$(TOP) := $(RAM_LEF) $(VIEWS)/$(PARTITION).lef
$(foreach corner,$(CORNER_NAMES),$(eval MACRO_LIBS_$(PARTITION)_$(corner) := $(REGFILE_LIB)))
$(foreach corner,$(CORNER_NAMES),$(eval MACRO_LIBS_$(TOP)_$(corner) := $(RAM_LIB) $(VIEWS)/$(PARTITION)_$(corner).lib))
MACRO_GDS_$(TOP) := $(BUILD)/$(PARTITION)/5_final.gds

.PHONY: all ci ci-flow early-views equivalence synth-% floorplan-% place-% cts-% route-% final-% eco-% gds-% views check-floorplan-% \
        image-% clean-% FORCE
.SECONDEXPANSION:

# the top's hold repair reads its routed layout but does not depend on it, so it runs after the rest
all: $(foreach level,$(LEVELS),final-$(level) gds-$(level) image-$(level)) views
	$(MAKE) eco-$(TOP)

# ci: the partition through placement under the stage checks, its floorplan and scan targets, and its equivalence;
# the bench and early sign-off targets join CI_TARGETS where they are defined
CI_TARGETS += check-floorplan-$(PARTITION) equivalence

# the parts run two at a time on CI_CORES cores, each pinned to at most half of them. The top's function run, the
# longest, starts first, and beside it the layout, its checks and the early runs go in turn, then the partition's
# function run. The layout's own thread count is fixed, so that the placement repeats exactly whatever CI_CORES is.
# The partition is placed once, under the stage checks, and every check of its layout reads that one
CI_CORES ?= 4
CI_HALF = $(shell expr $(CI_CORES) / 2)
ci:
	@test $(CI_CORES) -ge 2 || (echo "ci: CI_CORES must be 2 or more"; false)
	$(MAKE) -j 2 CI_FLOW=1 CI_SEQUENCE=1 NUM_THREADS=1 EARLY_JOBS=$(CI_HALF) \
	  $(foreach level,$(LEVELS),FUNCTION_JOBS_$(level)=$(CI_HALF)) $(CI_TARGETS)

# make does not keep to the order of its goals once a job waits, so the partition's function run is held back
# by prerequisites
ifeq ($(CI_SEQUENCE),1)
function-$(PARTITION): | $(filter-out function-%,$(CI_TARGETS))
endif

# a placement is kept only when it was made under the stage checks from the same inputs, since the stamps hold
# CI_FLOW, so nothing is removed beforehand. Removing the databases made make redo the floorplan but leave the
# placement missing, because its DEF and netlist were still newer than its stamp
ci-flow:
	$(MAKE) CI_FLOW=1 check-floorplan-$(PARTITION) equivalence

synth-%: $(BUILD)/%/synth.v ;
floorplan-%: $(BUILD)/%/1_floorplan.odb ;
place-%: $(BUILD)/%/2_place.odb ;
cts-%: $(BUILD)/%/3_cts.odb ;
route-%: $(BUILD)/%/4_route.odb ;
final-%: $(BUILD)/%/5_final.odb ;
gds-%: $(BUILD)/%/5_final.gds ;

# environment of each step; the layout after placement is repaired and timed at two corners
stage_env = CORNER=slow DESIGN=$(1) RESULTS_DIR=$(BUILD)/$(1) REPORTS_DIR=$(BUILD)/$(1)/reports SDC_FILE=$(SDC_$(1)) \
            MACRO_LEFS="$(MACRO_LEFS_$(1))" MACRO_LIB_FILES="$(MACRO_LIBS_$(1)_slow)" \
            $(foreach corner,$(CORNER_NAMES),$(call uc,$(corner))_MACRO_LIB_FILES="$(MACRO_LIBS_$(1)_$(corner))")
corner_env = $(call stage_env,$(1)) CORNERS="slow fast"
uc = $(shell echo $(1) | tr a-z A-Z)

# content stamps: a stage is redone when the sum of its inputs and settings changes, whatever the files' dates;
# the stamp is rewritten only then, so a touched file with the same content redoes nothing
FORCE:
define write_stamp
@mkdir -p $(@D)
@{ sha256sum $(sort $(filter-out FORCE,$^)); echo '$(1)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@F) changed"; fi
endef

LAYOUT_COMMON = flow/common.tcl flow/$$*_settings.tcl $$(SDC_FILES_$$*) $(if $(CI_FLOW),tools/ci_checks.tcl)
TIMING_LIBS = $$(MACRO_LIBS_$$*_slow) $$(MACRO_LIBS_$$*_fast)

# synthesis, the top with its partitions as black boxes
SYNTH_ENV_$(PARTITION) = $(call stage_env,$(PARTITION)) RTL_FILES="$(RTL_$(PARTITION))"
SYNTH_ENV_$(TOP) = $(call stage_env,$(TOP)) MACRO_LIB_FILES="$(RAM_LIB)" KEEP_HIERARCHY=1 RTL_FILES="$(RTL_$(TOP))" \
                   BLACKBOXES=$(PARTITION)

$(BUILD)/%/stamps/synth: $$(RTL_$$*) $$(SDC_FILES_$$*) tools/synth.tcl FORCE
	$(call write_stamp,$(SYNTH_ENV_$*))

$(BUILD)/%/synth.v: $(BUILD)/%/stamps/synth
	mkdir -p $(@D)/logs
	$(SYNTH_ENV_$*) OUT_DIR=$(@D) $(SYNTHESIZE) > $(@D)/logs/synth.log 2>&1 || (tail -20 $(@D)/logs/synth.log; false)
	$(call synth_summary,$(@D)/logs/synth.log)

# floorplan, power grid and scan swap; the cell bus repeaters of the partition, and the top's cell bus spans
FLOORPLAN_EXTRA_$(PARTITION) := flow/cell_through.tcl flow/cell_through_keep.tcl flow/$(TOP)_settings.tcl
PLACE_EXTRA_$(PARTITION) := flow/cell_through_keep.tcl
PLACE_EXTRA_$(TOP) := flow/cell_bus.tcl flow/fixed_sites.tcl flow/macro_ties.tcl
$(BUILD)/%/stamps/floorplan: $(BUILD)/%/synth.v $$(MACRO_LEFS_$$*) flow/floorplan_$$(subst cbfc_,,$$*).tcl \
    flow/power_grid_$$(subst cbfc_,,$$*).tcl flow/tracks.tcl flow/scan_swap.tcl $$(FLOORPLAN_EXTRA_$$*) $(LAYOUT_COMMON) $$(MACRO_LIBS_$$*_slow) FORCE
	$(call write_stamp,$(call stage_env,$*) $(CI_FLOW))

$(BUILD)/%/1_floorplan.odb: $(BUILD)/%/stamps/floorplan
	mkdir -p $(@D)/logs
	$(call stage_env,$*) $(RUN_STAGE) flow/floorplan_$(subst cbfc_,,$*).tcl > $(@D)/logs/1_floorplan.log 2>&1 || (tail -20 $(@D)/logs/1_floorplan.log; false)

# placement and scan chains
$(BUILD)/%/stamps/place: $(BUILD)/%/1_floorplan.odb flow/place.tcl flow/scan_stitch.tcl $$(PLACE_EXTRA_$$*) \
    flow/report_placement.tcl flow/check_design.tcl $(LAYOUT_COMMON) $$(MACRO_LIBS_$$*_slow) FORCE
	$(call write_stamp,$(call stage_env,$*) $(CI_FLOW))

$(BUILD)/%/2_place.odb: $(BUILD)/%/stamps/place
	$(call stage_env,$*) $(RUN_STAGE) flow/place.tcl > $(@D)/logs/2_place.log 2>&1 || (tail -20 $(@D)/logs/2_place.log; false)
	grep "^placement:" $(@D)/logs/2_place.log

# clock tree, then timing repair at both corners
$(BUILD)/%/stamps/cts: $(BUILD)/%/2_place.odb flow/cts.tcl flow/report_stage.tcl $(LAYOUT_COMMON) $(TIMING_LIBS) FORCE
	$(call write_stamp,$(call corner_env,$*))

$(BUILD)/%/3_cts.odb: $(BUILD)/%/stamps/cts
	$(call corner_env,$*) $(RUN_STAGE) flow/cts.tcl > $(@D)/logs/3_cts.log 2>&1 || (tail -20 $(@D)/logs/3_cts.log; false)
	grep "^cts:" $(@D)/logs/3_cts.log

# global route, antennas, detailed route
$(BUILD)/%/stamps/route: $(BUILD)/%/3_cts.odb flow/route.tcl flow/report_stage.tcl $(NET_LAYERS_HOOK) $(LAYOUT_COMMON) \
    $(TIMING_LIBS) FORCE
	$(call write_stamp,$(call corner_env,$*))

$(BUILD)/%/4_route.odb: $(BUILD)/%/stamps/route
	$(call corner_env,$*) $(RUN_STAGE) flow/route.tcl > $(@D)/logs/4_route.log 2>&1 || (tail -20 $(@D)/logs/4_route.log; false)
	grep "^global_route:\|^route:" $(@D)/logs/4_route.log

# fill, extraction and the final netlist
$(BUILD)/%/stamps/final: $(BUILD)/%/4_route.odb flow/final.tcl flow/extract.tcl flow/report_stage.tcl $(LAYOUT_COMMON) $(TIMING_LIBS) FORCE
	$(call write_stamp,$(call corner_env,$*))

$(BUILD)/%/5_final.odb: $(BUILD)/%/stamps/final
	$(call corner_env,$*) $(RUN_STAGE) flow/final.tcl > $(@D)/logs/5_final.log 2>&1 || (tail -20 $(@D)/logs/5_final.log; false)
	grep "^final:" $(@D)/logs/5_final.log

$(BUILD)/%/5_final.def $(BUILD)/%/5_final.v $(BUILD)/%/5_final.spef: $(BUILD)/%/5_final.odb ;

# hold repair on the routed top, new and resized cells only, their nets routed again; the routed layout and
# the partition's views are summed into the stamp but are no prerequisites, so that this stage never remakes
# the stages before it when their inputs have moved on
eco-%: $(BUILD)/%/6_eco.odb $(BUILD)/%/6_eco.gds ;

eco_inputs = $(BUILD)/$(1)/5_final.odb $(BUILD)/$(1)/5_final.spef $(MACRO_LIBS_$(1)_slow) $(MACRO_LIBS_$(1)_fast) \
             $(MACRO_LEFS_$(1)) $(MACRO_GDS_$(1))

$(BUILD)/%/stamps/eco: flow/eco_hold.tcl flow/eco_slew.tcl flow/extract.tcl flow/report_stage.tcl constraints/$$*_shift.sdc $(LAYOUT_COMMON) FORCE
	$(call write_stamp,$(call corner_env,$*) $(shell sha256sum $(call eco_inputs,$*)))

# two hold passes: the functional constraints, then the shift mode's, which hold scan_en high and time every
# port against core_clk; then drivers of slow loads on the routed layout
$(BUILD)/%/6_eco.odb: $(BUILD)/%/stamps/eco
	$(call corner_env,$*) ECO_SOURCE=5_final ECO_RESULT=6_eco_func $(RUN_STAGE) flow/eco_hold.tcl \
	  > $(@D)/logs/6_eco_func.log 2>&1 || (tail -20 $(@D)/logs/6_eco_func.log; false)
	grep "^eco_hold:" $(@D)/logs/6_eco_func.log
	$(call corner_env,$*) SDC_FILE=constraints/$*_shift.sdc ECO_SOURCE=6_eco_func ECO_RESULT=6_eco_shift $(RUN_STAGE) \
	  flow/eco_hold.tcl > $(@D)/logs/6_eco_shift.log 2>&1 || (tail -20 $(@D)/logs/6_eco_shift.log; false)
	grep "^eco_hold:" $(@D)/logs/6_eco_shift.log
	$(call corner_env,$*) ECO_SOURCE=6_eco_shift ECO_RESULT=6_eco $(RUN_STAGE) flow/eco_slew.tcl \
	  > $(@D)/logs/6_eco.log 2>&1 || (tail -20 $(@D)/logs/6_eco.log; false)
	grep "^eco slew\|^eco_slew:" $(@D)/logs/6_eco.log

$(BUILD)/%/6_eco.def $(BUILD)/%/6_eco.v $(BUILD)/%/6_eco.spef: $(BUILD)/%/6_eco.odb ;

# layout stream: the routed design with the cells' layouts, and at the top the partitions' own streams
$(BUILD)/%/stamps/gds: $(BUILD)/%/5_final.def flow/merge_gds.py $(SC_GDS) $$(MACRO_GDS_$$*) $(TECH_LEF) $(SC_LEF) \
    $$(MACRO_LEFS_$$*) FORCE
	$(call write_stamp,$(MACRO_GDS_$*))

$(BUILD)/%/5_final.gds: $(BUILD)/%/stamps/gds
	$(PYTHON_EXE) flow/merge_gds.py --def $(BUILD)/$*/5_final.def --tech $(LAYER_TECH) --lef $(TECH_LEF) $(SC_LEF) \
	  $(MACRO_LEFS_$*) --gds $(SC_GDS) $(MACRO_GDS_$*) --allow-empty 'fake.*' -o $@ > $(@D)/logs/gds.log 2>&1 \
	  || (tail -20 $(@D)/logs/gds.log; false)
	tail -1 $(@D)/logs/gds.log

$(BUILD)/%/stamps/eco_gds: $(BUILD)/%/6_eco.def flow/merge_gds.py $(SC_GDS) $(TECH_LEF) $(SC_LEF) FORCE
	$(call write_stamp,$(shell sha256sum $(call eco_inputs,$*)))

$(BUILD)/%/6_eco.gds: $(BUILD)/%/stamps/eco_gds
	$(PYTHON_EXE) flow/merge_gds.py --def $(BUILD)/$*/6_eco.def --tech $(LAYER_TECH) --lef $(TECH_LEF) $(SC_LEF) \
	  $(MACRO_LEFS_$*) --gds $(SC_GDS) $(MACRO_GDS_$*) --allow-empty 'fake.*' -o $@ > $(@D)/logs/eco_gds.log 2>&1 \
	  || (tail -20 $(@D)/logs/eco_gds.log; false)
	tail -1 $(@D)/logs/eco_gds.log

# partition views for the top, from the routed partition; each corner's timing in a session of its own,
# from a copy of the constraints without port drivers, which the model would count into its arcs
views: $(VIEWS)/$(PARTITION).lef $(foreach corner,$(CORNER_NAMES),$(VIEWS)/$(PARTITION)_$(corner).lib) ;

$(VIEWS)/stamps/lef: $(BUILD)/$(PARTITION)/5_final.odb flow/write_abstract.tcl flow/common.tcl flow/$(TOP)_settings.tcl \
    flow/$(PARTITION)_settings.tcl FORCE
	$(call write_stamp,$(call stage_env,$(PARTITION)))

$(VIEWS)/$(PARTITION).lef: $(VIEWS)/stamps/lef
	rm -f $(EARLY_VIEWS)/lef
	$(call stage_env,$(PARTITION)) VIEWS_DIR=$(@D) $(RUN_STAGE) flow/write_abstract.tcl \
	  > $(BUILD)/$(PARTITION)/logs/view_lef.log 2>&1 || (tail -20 $(BUILD)/$(PARTITION)/logs/view_lef.log; false)

$(VIEWS)/sdc/$(PARTITION)_func.sdc: $(SDC_FILES_$(PARTITION))
	mkdir -p $(@D)
	grep -v "set_driving_cell" $< > $@
	cp constraints/grade.tcl $(@D)/grade.tcl

$(VIEWS)/stamps/%: $(BUILD)/$(PARTITION)/5_final.odb $(BUILD)/$(PARTITION)/5_final.spef flow/write_timing_view.tcl \
    flow/common.tcl flow/$(PARTITION)_settings.tcl $(VIEWS)/sdc/$(PARTITION)_func.sdc FORCE
	$(call write_stamp,$(call stage_env,$(PARTITION)) CORNER=$*)

$(VIEWS)/$(PARTITION)_%.lib: $(VIEWS)/stamps/%
	rm -f $(EARLY_VIEWS)/$*
	$(call stage_env,$(PARTITION)) CORNER=$* SDC_FILE=$(VIEWS)/sdc/$(PARTITION)_func.sdc VIEWS_DIR=$(@D) \
	  $(RUN_STAGE) flow/write_timing_view.tcl > $(BUILD)/$(PARTITION)/logs/view_$*.log 2>&1 \
	  || (tail -20 $(BUILD)/$(PARTITION)/logs/view_$*.log; false)

# early views of the placed partition, for the top's early sign-off before the partition is routed. They have
# ideal clocks and parasitics estimated from placement, and are written where the top's sign-off configuration
# reads the views. A file in views/early names each view that is early. Writing them drops the stamps of the
# routed views, and writing a routed view drops its early name, so make always writes the routed views again
# before a layout stage or a whole sign-off reads them
EARLY_VIEWS := $(VIEWS)/early
early_view_env = $(call stage_env,$(PARTITION)) VIEW_STAGE=2_place VIEWS_DIR=$(VIEWS)
early-views: $(EARLY_VIEWS)/lef $(foreach corner,$(CORNER_NAMES),$(EARLY_VIEWS)/$(corner)) ;

$(EARLY_VIEWS)/lef: $(BUILD)/$(PARTITION)/2_place.odb flow/write_abstract.tcl flow/common.tcl flow/$(TOP)_settings.tcl \
    flow/$(PARTITION)_settings.tcl
	mkdir -p $(@D)
	rm -f $(VIEWS)/stamps/lef
	$(early_view_env) $(RUN_VIEW) flow/write_abstract.tcl > $(BUILD)/$(PARTITION)/logs/early_view_lef.log 2>&1 \
	  || (tail -20 $(BUILD)/$(PARTITION)/logs/early_view_lef.log; false)
	echo "$(PARTITION).lef is an early view, from 2_place" > $@

$(EARLY_VIEWS)/%: $(BUILD)/$(PARTITION)/2_place.odb flow/write_timing_view.tcl flow/common.tcl \
    flow/$(PARTITION)_settings.tcl $(VIEWS)/sdc/$(PARTITION)_func.sdc
	mkdir -p $(@D)
	rm -f $(VIEWS)/stamps/$*
	$(early_view_env) CORNER=$* SDC_FILE=$(VIEWS)/sdc/$(PARTITION)_func.sdc $(RUN_VIEW) flow/write_timing_view.tcl \
	  > $(BUILD)/$(PARTITION)/logs/early_view_$*.log 2>&1 || (tail -20 $(BUILD)/$(PARTITION)/logs/early_view_$*.log; false)
	echo "$(PARTITION)_$*.lib is an early view, from 2_place with estimated parasitics" > $@

# floorplan and scan targets
check-floorplan-%: $(BUILD)/%/2_place.def
	python3 scripts/check_floorplan.py --design $* --def $< --settings flow/$*_settings.tcl \
	  --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS_$*)

$(BUILD)/%/2_place.def: $(BUILD)/%/2_place.odb ;

$(BUILD)/%/2_place.v: $(BUILD)/%/2_place.odb ;

clean-%:
	rm -rf $(BUILD)/$*

.SECONDARY:

# pictures of the routed levels, about 1000 pixels wide
image-%: $(BUILD)/%/final.png ;

# the layout pictures in doc/images, scaled for the README; run by hand after a layout changes, and committed
.PHONY: doc-images
doc-images: image-$(PARTITION) image-$(TOP)
	convert $(BUILD)/$(TOP)/final.png -resize 800x -colors 256 doc/images/$(TOP).png
	convert $(BUILD)/$(PARTITION)/final.png -resize 600x -colors 256 doc/images/$(PARTITION).png

# each level's picture from the stage that is signed off
$(BUILD)/%/final.png: $(BUILD)/%/$$(FINAL_$$*).def flow/save_image.tcl
	IMAGE_DEF=$< IMAGE_PNG=$@ MACRO_LEFS="$(MACRO_LEFS_$*)" QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -threads 2 -exit flow/save_image.tcl > $(BUILD)/$*/logs/image.log 2>&1 \
	  || (tail -20 $(BUILD)/$*/logs/image.log; false)
include handoff.mk
