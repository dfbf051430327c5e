SYNTH_TOOL := gatesyn
ROUTER_TOOL := laypnr
EQUIV_TOOL := eqcheck

# synthesis, settings come by the environment
SYNTHESIZE = $(SYNTH_TOOL) tools/synth.tcl
synth_summary = grep "FLOW-040" $(1)

# a layout stage; under CI_FLOW=1 it stops at anything dropped or guessed, and its
# run record fails unless the checks of tools/ci_checks.tcl hold
ifeq ($(CI_FLOW),1)
RUN_STAGE = $(ROUTER_TOOL) -no_splash -threads $(NUM_THREADS) --no-guess --run-record $(@D)/logs/$(basename $(@F)).record.json -exit
export STAGE_HOOK := tools/ci_checks.tcl
else
RUN_STAGE = $(ROUTER_TOOL) -no_splash -threads $(NUM_THREADS) -exit
endif

# the partition's early views, outside the stage checks at one thread
RUN_VIEW = $(ROUTER_TOOL) -no_splash -threads 1 -exit

# extraction of a written layout by OpenROAD's extractor on its DEF, as sign-off extracts it; laypnr's own
# extraction in the routing session cuts long wires at every routing cell and spreads their capacitance, and
# read up to 27 ps less transition than sign-off at the far end of long nets
export EXTRACT_STAGE = openroad -no_splash -threads $(NUM_THREADS) -exit

# clock trunk nets held to their layers by the router's own per-net range
export NET_LAYERS_HOOK := tools/net_layers.tcl

# equivalence of the partition's placed netlist with its rtl, scan outputs off both sides and scan_en held low;
# the checker takes no path through a link, so it runs in the real folder with its inputs one folder below
EQUIV_DIR = $(realpath $(BUILD))/$(PARTITION)/equivalence
EQUIV_LIBS = $(LIB_FILES) $(REGFILE_LIB)
comma := ,
equivalence: $(BUILD)/$(PARTITION)/2_place.v tools/eqcheck.yaml.in
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_TOOL) ref --top $(PARTITION) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_$(PARTITION)) > $(EQUIV_DIR)/ref.log 2>&1
	sed -e 's/^ *output \[3:0\] scan_out;/ wire [3:0] scan_out;/' -e 's/^\( *scan_in\),$$/\1);/' -e '/^ *scan_out);$$/d' \
	  $(BUILD)/$(PARTITION)/2_place.v > $(EQUIV_DIR)/in/net.v
	cp -r $(BUILD)/$(PARTITION)/stages $(EQUIV_DIR)/in/stages
	sed -e 's|@TOP@|$(PARTITION)|' -e "s|@LIBS@|$(subst $(eval) ,$(comma) ,$(patsubst %,'%',$(abspath $(EQUIV_LIBS))))|" \
	  -e 's|@THREADS@|$(NUM_THREADS)|' tools/eqcheck.yaml.in > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1 || (tail -20 run.log; false)
	tail -3 $(EQUIV_DIR)/run.log
