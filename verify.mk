SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4
CHECK_LEVELS := $(PARTITION) $(TOP)

.PHONY: bump-sources bench model function-% early-% checks scan-shift-% flat-timing slvt-share clock-trunk-% clock-tree-% clock-tree-flat \
  lane-coupling model-vs-flat signoff signoff-%

# bench, mutants and coverage by the sign-off command, each level in a folder of its own
bench:
	$(SIGNOFF) run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD)/ci/bench

# sign-off lists a level's synthesized netlist among its inputs when it is there, so that the function run waits
# for synthesis to finish writing it
FUNCTION_JOBS_$(PARTITION) ?= $(SIGNOFF_JOBS)
FUNCTION_JOBS_$(TOP) ?= $(SIGNOFF_JOBS)
$(addprefix function-,$(CHECK_LEVELS)): function-%: | $(BUILD)/%/synth.v
	$(SIGNOFF) run signoff/$*.toml -j $(FUNCTION_JOBS_$*) --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/$*-function

# protocol models, outside CI
model:
	model/murphi/run.sh

# constraints and taps before routing: the placed partition, and the top's synthesized netlist with the early views
# of the placed partition
EARLY_JOBS ?= $(SIGNOFF_JOBS)
early-$(PARTITION): $(BUILD)/$(PARTITION)/2_place.def
	$(SIGNOFF) run signoff/$(PARTITION).toml --early $< -j $(EARLY_JOBS) --out $(BUILD)/ci/$(PARTITION)-early

early-$(TOP): $(BUILD)/$(TOP)/synth.v early-views
	$(SIGNOFF) run signoff/$(TOP).toml --early $< -j $(EARLY_JOBS) --out $(BUILD)/ci/$(TOP)-early

CI_TARGETS += $(addprefix function-,$(CHECK_LEVELS)) $(addprefix early-,$(CHECK_LEVELS))

# own checks on the routed levels: the partition as routed, the top after its hold repair
FINAL_$(PARTITION) := 5_final
FINAL_$(TOP) := 6_eco
final_stage = $(BUILD)/$(1)/$(FINAL_$(1))
TOP_FINAL_ENV = TOP_NETLIST=$(call final_stage,$(TOP)).v TOP_SPEF=$(call final_stage,$(TOP)).spef

$(foreach level,$(CHECK_LEVELS),$(eval scan-shift-$(level): $(call final_stage,$(level)).v))
scan-shift-%:
	python3 scripts/scan_shift.py --level $* --netlist $(call final_stage,$*).v \
	  --partition-netlist $(BUILD)/$(PARTITION)/5_final.v --threads 2

flat-timing: $(call final_stage,$(TOP)).v $(BUILD)/$(PARTITION)/5_final.v
	CORNER=slow $(TOP_FINAL_ENV) sta -no_splash -threads 1 -exit scripts/flat_timing.tcl
	CORNER=fast $(TOP_FINAL_ENV) sta -no_splash -threads 1 -exit scripts/flat_timing.tcl

slvt-share: $(call final_stage,$(TOP)).def $(BUILD)/$(PARTITION)/5_final.def
	python3 scripts/slvt_share.py $(call final_stage,$(TOP)).def $(BUILD)/$(PARTITION)/5_final.def:4

# across the hierarchy the netlists are linked without a layout, which only the timer alone can do
clock-tree-flat:
	CLOCK_TREE_LEVEL=flat $(TOP_FINAL_ENV) sta -no_splash -threads 1 -exit scripts/clock_tree.tcl

clock-tree-%:
	CLOCK_TREE_LEVEL=$* CLOCK_TREE_DEF=$(call final_stage,$*).def CLOCK_TREE_SPEF=$(call final_stage,$*).spef \
	  $(TOP_FINAL_ENV) openroad -no_splash -threads 1 -exit scripts/clock_tree.tcl

# parasitics of both levels extracted from their DEF as sign-off extracts them, for the timing checks below;
# CHECK_TOP, CHECK_PARTITION and CHECK_VIEWS may name another layout's files
CHECK_TOP ?= $(call final_stage,$(TOP))
CHECK_PARTITION ?= $(call final_stage,$(PARTITION))
CHECK_VIEWS ?= $(BUILD)/$(PARTITION)/views
CHECK_DIR := $(BUILD)/checks
CHECK_LEFS_$(TOP) = $(RAM_LEF) $(CHECK_VIEWS)/$(PARTITION).lef
CHECK_LEFS_$(PARTITION) = $(MACRO_LEFS_$(PARTITION))
CHECK_ENV = TOP_NETLIST=$(CHECK_TOP).v TOP_SPEF=$(CHECK_DIR)/$(TOP).spef PARTITION_NETLIST=$(CHECK_PARTITION).v \
            PARTITION_SPEF=$(CHECK_DIR)/$(PARTITION).spef VIEWS_DIR=$(CHECK_VIEWS)

$(CHECK_DIR)/$(TOP).spef: $(CHECK_TOP).def $(CHECK_VIEWS)/$(PARTITION).lef flow/extract.tcl
$(CHECK_DIR)/$(PARTITION).spef: $(CHECK_PARTITION).def flow/extract.tcl
$(CHECK_DIR)/%.spef:
	mkdir -p $(@D)
	$(call stage_env,$*) MACRO_LEFS="$(CHECK_LEFS_$*)" EXTRACT_DEF=$< EXTRACT_SPEF=$@ NUM_THREADS=1 \
	  openroad -no_splash -threads 1 -exit flow/extract.tcl > $(CHECK_DIR)/extract_$*.log 2>&1 \
	  || (tail -20 $(CHECK_DIR)/extract_$*.log; false)

CHECK_SPEFS := $(CHECK_DIR)/$(TOP).spef $(CHECK_DIR)/$(PARTITION).spef

# cell bus lanes flat at SS with the coupling counted twice, from copies of the spefs with their coupling
# capacitors scaled; LANE_COUPLING=1 reads them as extracted
LANE_COUPLING ?= 2
$(CHECK_DIR)/coupling_x%/$(TOP).spef: $(CHECK_DIR)/$(TOP).spef scripts/scale_coupling.py
	mkdir -p $(@D)
	python3 scripts/scale_coupling.py $< $* -o $@

$(CHECK_DIR)/coupling_x%/$(PARTITION).spef: $(CHECK_DIR)/$(PARTITION).spef scripts/scale_coupling.py
	mkdir -p $(@D)
	python3 scripts/scale_coupling.py $< $* -o $@

LANE_SPEFS = $(foreach level,$(TOP) $(PARTITION),$(CHECK_DIR)/coupling_x$(LANE_COUPLING)/$(level).spef)
lane-coupling: $(LANE_SPEFS) $(CHECK_TOP).v $(CHECK_PARTITION).v
	set -o pipefail; $(CHECK_ENV) TOP_SPEF=$(word 1,$(LANE_SPEFS)) PARTITION_SPEF=$(word 2,$(LANE_SPEFS)) \
	  COUPLING_FACTOR=$(LANE_COUPLING) sta -no_splash -threads 1 -exit scripts/lane_coupling.tcl 2>&1 \
	  | grep -v "^Warning 1212" | tee $(CHECK_DIR)/lane_coupling_x$(LANE_COUPLING).rpt

# boundary paths timed with the partition's model against flat timing, setup at SS and hold at FF;
# each level and corner is a session of its own, so make -j runs them side by side
MODEL_VS_FLAT_DIR := $(CHECK_DIR)/model_vs_flat
MODEL_VS_FLAT_DUMPS := $(foreach corner,slow fast,$(foreach level,hier flat,$(MODEL_VS_FLAT_DIR)/$(corner)_$(level).txt))
$(MODEL_VS_FLAT_DIR)/%.txt: $(CHECK_SPEFS) $(CHECK_TOP).v $(CHECK_PARTITION).v scripts/model_vs_flat.tcl \
    scripts/flat_timing.tcl $(SDC_FILES_$(TOP)) $(CHECK_VIEWS)/$(PARTITION)_slow.lib $(CHECK_VIEWS)/$(PARTITION)_fast.lib
	mkdir -p $(@D)
	$(CHECK_ENV) MODEL_VS_FLAT_DIR=$(@D) CORNER=$(firstword $(subst _, ,$*)) MODEL_VS_FLAT_LEVEL=$(lastword $(subst _, ,$*)) \
	  sta -no_splash -threads 1 -exit scripts/model_vs_flat.tcl > $(@D)/$*.log 2>&1 || (tail -20 $(@D)/$*.log; false)

model-vs-flat: $(MODEL_VS_FLAT_DUMPS)
	set -o pipefail; MODEL_VS_FLAT_DIR=$(MODEL_VS_FLAT_DIR) MODEL_VS_FLAT_LEVEL=compare \
	  sta -no_splash -exit scripts/model_vs_flat.tcl | tee $(CHECK_DIR)/model_vs_flat.rpt

# feed points of the top's drop analysis, for [power] in signoff/cbfc_top.toml
bump-sources: $(BUILD)/$(TOP)/6_eco.def
	python3 scripts/bump_sources.py $< 40

checks: xcheck $(foreach level,$(CHECK_LEVELS),scan-shift-$(level) clock-trunk-$(level) clock-tree-$(level)) \
  clock-tree-flat flat-timing slvt-share lane-coupling model-vs-flat

# whole sign-off, one level at a time, partition first
# the level's pin order and trunk report are built first, for the comparison with their committed copies
signoff-%: all
	$(MAKE) $(HANDOFF)/$*/$*_pin_order.csv $(HANDOFF)/$*/$*_clock_trunk.rpt
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS)

signoff:
	status=0; \
	$(MAKE) signoff-$(PARTITION) || status=1; \
	$(MAKE) signoff-$(TOP) || status=1; \
	$(MAKE) -k checks || status=1; \
	exit $$status
