# hand-off views, one folder a level, from the signed-off stage of each: databases, streams, abstracts,
# timing models and constraints at each corner, netlists, parasitics, pin orders and the clock trunk report
HANDOFF := $(BUILD)/handoff
MODES := func shift
HANDOFF_VIEWS = $(foreach level,$(CHECK_LEVELS),$(HANDOFF_VIEWS_$(level)))
HANDOFF_CHECKS = $(foreach level,$(CHECK_LEVELS),$(HANDOFF_CHECKS_$(level))) $(BUILD)/$(TOP)/handoff/gds_blocks.ok
HANDOFF_REPORTS = $(foreach level,$(CHECK_LEVELS),$(HANDOFF)/$(level)/$(level)_pin_order.csv \
  $(HANDOFF)/$(level)/$(level)_clock_trunk.rpt)
.PHONY: handoff handoff-views handoff-reports pin-orders clock-trunk-reports $(addprefix clock-trunk-,$(CHECK_LEVELS))

# the layouts first, the top's hold repair among them, then the views from what they hold; the views are
# listed below, once the rules of each level are made
handoff: all
	$(MAKE) handoff-views

# the committed pin orders and trunk reports, rebuilt from the routed layouts
pin-orders: $(foreach level,$(CHECK_LEVELS),doc/pin_orders/$(level).csv)
clock-trunk-reports: $(foreach level,$(CHECK_LEVELS),doc/clock_trunk/$(level).rpt)

# each level; the partition's abstract and timing models are the views that the top was built with
define handoff_level
HANDOFF_VIEWS_$(1) := $(addprefix $(HANDOFF)/$(1)/$(1),.odb .def .gds .v .pg.v .lef \
  $(foreach corner,$(CORNER_NAMES),_$(corner).lib _$(corner).spef $(foreach mode,$(MODES),_$(mode)_$(corner).sdc)) \
  _pin_order.csv _clock_trunk.rpt)
HANDOFF_CHECKS_$(1) := $(foreach corner,$(CORNER_NAMES),$(foreach mode,$(MODES),$(BUILD)/$(1)/handoff/$(1)_$(mode)_$(corner).sdc.ok))

$(HANDOFF)/$(1)/$(1).odb: $(call final_stage,$(1)).odb
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).def: $(call final_stage,$(1)).def
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).v: $(call final_stage,$(1)).v
	mkdir -p $$(@D)
	cp $$< $$@

# the routed stage with its supply pins, every cell included
$(HANDOFF)/$(1)/$(1).pg.v: $(call final_stage,$(1)).odb flow/write_netlist.tcl flow/common.tcl
	mkdir -p $$(@D)
	$(call stage_env,$(1)) HANDOFF_STAGE=$(FINAL_$(1)) HANDOFF_NETLIST=$$@ $(RUN_STAGE) flow/write_netlist.tcl \
	  > $(BUILD)/$(1)/logs/handoff_netlist.log 2>&1 || (tail -20 $(BUILD)/$(1)/logs/handoff_netlist.log; false)

# sign-off's extraction, read back from the DEF; it is the same at every corner, so each corner's file is a copy
$(BUILD)/$(1)/handoff/$(1).spef: $(call final_stage,$(1)).def flow/extract.tcl flow/$(1)_settings.tcl $(MACRO_LEFS_$(1))
	mkdir -p $$(@D)
	DESIGN=$(1) MACRO_LEFS="$(MACRO_LEFS_$(1))" EXTRACT_DEF=$$< EXTRACT_SPEF=$$@ \
	  openroad -no_splash -threads $(NUM_THREADS) -exit flow/extract.tcl > $(BUILD)/$(1)/logs/handoff_extract.log 2>&1 \
	  || (tail -20 $(BUILD)/$(1)/logs/handoff_extract.log; false)
	tail -1 $(BUILD)/$(1)/logs/handoff_extract.log

$(foreach corner,$(CORNER_NAMES),$(HANDOFF)/$(1)/$(1)_$(corner).spef): $(BUILD)/$(1)/handoff/$(1).spef
	mkdir -p $$(@D)
	cp $$< $$@

# constraints of each mode at each corner, every value resolved, so that they read without the project's files;
# each is read back by the timer alone on the netlist and parasitics, and must time as the project's constraints
$(foreach corner,$(CORNER_NAMES),$(foreach mode,$(MODES),$(call handoff_sdc,$(1),$(mode),$(corner))))

$(HANDOFF)/$(1)/$(1)_pin_order.csv: $(call final_stage,$(1)).def scripts/pin_order.py
	mkdir -p $$(@D)
	python3 scripts/pin_order.py $$< > $$@

# the report keeps a share below the limit, which clock-trunk-LEVEL then fails; a report without a verdict fails here
$(HANDOFF)/$(1)/$(1)_clock_trunk.rpt: $(call final_stage,$(1)).def scripts/clock_trunk.py
	mkdir -p $$(@D)
	python3 scripts/clock_trunk.py $$< --level $(1) > $$@.new 2>&1; \
	  grep -q "^clock trunk: \(PASS\|FAIL: .* is below\)" $$@.new || (cat $$@.new; rm -f $$@.new; false)
	mv $$@.new $$@

clock-trunk-$(1): $(HANDOFF)/$(1)/$(1)_clock_trunk.rpt
	cat $$<
	grep -q "^clock trunk: PASS" $$<

doc/pin_orders/$(1).csv: $(HANDOFF)/$(1)/$(1)_pin_order.csv
	mkdir -p $$(@D)
	cp $$< $$@

doc/clock_trunk/$(1).rpt: $(HANDOFF)/$(1)/$(1)_clock_trunk.rpt
	mkdir -p $$(@D)
	cp $$< $$@
endef

define handoff_sdc
$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc: $(HANDOFF)/$(1)/$(1).v $(BUILD)/$(1)/handoff/$(1).spef flow/write_sdc.tcl \
    constraints/$(1)_$(2).sdc $(SDC_FILES_$(1)) $(MACRO_LIBS_$(1)_$(3))
	mkdir -p $$(@D)
	DESIGN=$(1) CORNER=$(3) SIGNOFF_MODE=$(2) SDC_FILE=constraints/$(1)_$(2).sdc HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1).v \
	  HANDOFF_LIBS="$($(call uc,$(3))_LIB_FILES) $(MACRO_LIBS_$(1)_$(3))" HANDOFF_SPEF=$(BUILD)/$(1)/handoff/$(1).spef \
	  HANDOFF_SDC=$$@ sta -no_splash -threads 1 -exit flow/write_sdc.tcl > $(BUILD)/$(1)/logs/handoff_sdc_$(2)_$(3).log 2>&1 \
	  || (tail -20 $(BUILD)/$(1)/logs/handoff_sdc_$(2)_$(3).log; false)
	grep "^sdc:" $(BUILD)/$(1)/logs/handoff_sdc_$(2)_$(3).log

$(BUILD)/$(1)/handoff/$(1)_$(2)_$(3).sdc.ok: $(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc $(HANDOFF)/$(1)/$(1).v \
    $(BUILD)/$(1)/handoff/$(1).spef scripts/check_sdc.tcl constraints/$(1)_$(2).sdc $(SDC_FILES_$(1))
	mkdir -p $$(@D)
	CORNER=$(3) SIGNOFF_MODE=$(2) $(call check_sdc_env,$(1),$(3)) CHECK_SDC=constraints/$(1)_$(2).sdc \
	  CHECK_RESULT=$$@.reference sta -no_splash -threads 1 -exit scripts/check_sdc.tcl \
	  > $(BUILD)/$(1)/logs/handoff_check_$(2)_$(3).log 2>&1 || (tail -20 $(BUILD)/$(1)/logs/handoff_check_$(2)_$(3).log; false)
	$(call check_sdc_env,$(1),$(3)) CHECK_SDC=$$< CHECK_AGAINST=$$@.reference CHECK_RESULT=$$@ \
	  sta -no_splash -threads 1 -exit scripts/check_sdc.tcl >> $(BUILD)/$(1)/logs/handoff_check_$(2)_$(3).log 2>&1 \
	  || (tail -20 $(BUILD)/$(1)/logs/handoff_check_$(2)_$(3).log; false)
	grep "^sdc check: PASS" $(BUILD)/$(1)/logs/handoff_check_$(2)_$(3).log

endef

check_sdc_env = CHECK_DESIGN=$(1) CHECK_NETLIST=$(HANDOFF)/$(1)/$(1).v CHECK_SPEF=$(BUILD)/$(1)/handoff/$(1).spef \
  CHECK_LIBS="$($(call uc,$(2))_LIB_FILES) $(MACRO_LIBS_$(1)_$(2))"

$(foreach level,$(CHECK_LEVELS),$(eval $(call handoff_level,$(level))))

handoff-views: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS)
	@for file in $(sort $(HANDOFF_VIEWS)); do echo "handoff: $$file"; done

handoff-reports: $(HANDOFF_REPORTS)

# the partition's stream, abstract and timing models as the top reads them
$(HANDOFF)/$(PARTITION)/$(PARTITION).gds: $(BUILD)/$(PARTITION)/5_final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(PARTITION)/$(PARTITION).lef: $(VIEWS)/$(PARTITION).lef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(PARTITION)/$(PARTITION)_%.lib: $(VIEWS)/$(PARTITION)_%.lib
	mkdir -p $(@D)
	cp $< $@

# the top's stream holds the partitions; it is checked to place each at its DEF place and to equal the
# partition's own stream
$(HANDOFF)/$(TOP)/$(TOP).gds: $(call final_stage,$(TOP)).gds
	mkdir -p $(@D)
	cp $< $@

$(BUILD)/$(TOP)/handoff/gds_blocks.ok: $(HANDOFF)/$(TOP)/$(TOP).gds $(call final_stage,$(TOP)).def \
    $(HANDOFF)/$(PARTITION)/$(PARTITION).gds $(VIEWS)/$(PARTITION).lef scripts/check_gds_blocks.py
	mkdir -p $(@D)
	$(PYTHON_EXE) scripts/check_gds_blocks.py --gds $< --def $(call final_stage,$(TOP)).def --block $(PARTITION) \
	  --block-gds $(HANDOFF)/$(PARTITION)/$(PARTITION).gds --block-lef $(VIEWS)/$(PARTITION).lef > $@.new \
	  || (cat $@.new; rm -f $@.new; false)
	tail -1 $@.new
	mv $@.new $@

# the top's abstract for the chip, from its routed database
$(HANDOFF)/$(TOP)/$(TOP).lef: $(call final_stage,$(TOP)).odb flow/write_top_abstract.tcl flow/common.tcl
	mkdir -p $(@D)
	$(call stage_env,$(TOP)) HANDOFF_STAGE=$(FINAL_$(TOP)) HANDOFF_LEF=$@ $(RUN_STAGE) flow/write_top_abstract.tcl \
	  > $(BUILD)/$(TOP)/logs/handoff_lef.log 2>&1 || (tail -20 $(BUILD)/$(TOP)/logs/handoff_lef.log; false)
	grep "^abstract:" $(BUILD)/$(TOP)/logs/handoff_lef.log

# the top's timing models, each corner in a session of its own, from its constraints without port drivers, which
# the model would count into its arcs
$(BUILD)/$(TOP)/handoff/sdc/$(TOP)_func.sdc: $(SDC_FILES_$(TOP))
	mkdir -p $(@D)
	grep -v "set_driving_cell" $< > $@
	cp constraints/grade.tcl constraints/partition_model.tcl $(@D)/

define top_timing_view
$(HANDOFF)/$(TOP)/$(TOP)_$(1).lib: $(call final_stage,$(TOP)).odb $(BUILD)/$(TOP)/handoff/$(TOP).spef \
    $(BUILD)/$(TOP)/handoff/sdc/$(TOP)_func.sdc flow/write_top_timing_view.tcl flow/common.tcl $(MACRO_LIBS_$(TOP)_$(1))
	mkdir -p $$(@D)
	$(call stage_env,$(TOP)) CORNER=$(1) SDC_FILE=$(BUILD)/$(TOP)/handoff/sdc/$(TOP)_func.sdc HANDOFF_STAGE=$(FINAL_$(TOP)) \
	  HANDOFF_SPEF=$(BUILD)/$(TOP)/handoff/$(TOP).spef HANDOFF_LIB=$$@ $(RUN_STAGE) flow/write_top_timing_view.tcl \
	  > $(BUILD)/$(TOP)/logs/handoff_lib_$(1).log 2>&1 || (tail -20 $(BUILD)/$(TOP)/logs/handoff_lib_$(1).log; false)
endef
$(foreach corner,$(CORNER_NAMES),$(eval $(call top_timing_view,$(corner))))
