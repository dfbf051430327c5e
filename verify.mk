SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4
CHECK_LEVELS := $(PARTITION) $(TOP)

.PHONY: bump-sources bench model function-% early-% checks scan-shift-% flat-timing slvt-share clock-trunk-% clock-tree-% clock-tree-flat \
  signoff signoff-%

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

$(foreach level,$(CHECK_LEVELS),$(eval clock-trunk-$(level): $(call final_stage,$(level)).def))
clock-trunk-%:
	python3 scripts/clock_trunk.py $(call final_stage,$*).def --level $* | tee $(BUILD)/$*/clock_trunk.rpt

# across the hierarchy the netlists are linked without a layout, which only the timer alone can do
clock-tree-flat:
	CLOCK_TREE_LEVEL=flat $(TOP_FINAL_ENV) sta -no_splash -threads 1 -exit scripts/clock_tree.tcl

clock-tree-%:
	CLOCK_TREE_LEVEL=$* CLOCK_TREE_DEF=$(call final_stage,$*).def CLOCK_TREE_SPEF=$(call final_stage,$*).spef \
	  $(TOP_FINAL_ENV) openroad -no_splash -threads 1 -exit scripts/clock_tree.tcl

# feed points of the top's drop analysis, for [power] in signoff/cbfc_top.toml
bump-sources: $(BUILD)/$(TOP)/6_eco.def
	python3 scripts/bump_sources.py $< 40

checks: xcheck $(foreach level,$(CHECK_LEVELS),scan-shift-$(level) clock-trunk-$(level) clock-tree-$(level)) \
  clock-tree-flat flat-timing slvt-share

# whole sign-off, one level at a time, partition first
signoff-%: all
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS)

signoff:
	status=0; \
	$(MAKE) signoff-$(PARTITION) || status=1; \
	$(MAKE) signoff-$(TOP) || status=1; \
	$(MAKE) -k checks || status=1; \
	exit $$status

# hand-off views: GDS, LEF, Liberty, netlists, SPEF, SDC, pin orders and the clock trunk report
HANDOFF := $(BUILD)/handoff
.PHONY: handoff
handoff: all $(foreach level,$(CHECK_LEVELS),clock-trunk-$(level))
	mkdir -p $(HANDOFF)
	cp $(VIEWS)/$(PARTITION).lef $(VIEWS)/$(PARTITION)_*.lib $(HANDOFF)/
	for level in $(CHECK_LEVELS); do \
	  stage=$$(case $$level in $(TOP)) echo $(FINAL_$(TOP));; *) echo $(FINAL_$(PARTITION));; esac) ; \
	  for suffix in gds v spef def; do cp $(BUILD)/$$level/$$stage.$$suffix $(HANDOFF)/$$level.$$suffix; done ; \
	  cp constraints/$${level}_func.sdc constraints/$${level}_shift.sdc $(HANDOFF)/ ; \
	  python3 scripts/pin_order.py $(BUILD)/$$level/$$stage.def > $(HANDOFF)/$$level.pin_order.csv ; \
	  cp $(BUILD)/$$level/clock_trunk.rpt $(HANDOFF)/$$level.clock_trunk.rpt ; \
	done
	cp constraints/grade.tcl $(HANDOFF)/
