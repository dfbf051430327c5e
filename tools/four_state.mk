SIM_TOOL := poppy
XCHECK_DIR = $(BUILD)/checks/xcheck
XCHECK_SEED ?= 1
XCHECK_FILES = $(RTL_$(TOP)) tb/models/fakeregfile_64x64.v tb/models/fakeram_256x64.v tb/cbfc_xcheck_tb.sv

.PHONY: xcheck

# four-state run of the top from reset; XCHECK_ARGS=+skip_reset shows it failing
xcheck:
	mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(XCHECK_FILES) > $(XCHECK_DIR)/files.f
	$(SIM_TOOL) sim -f $(XCHECK_DIR)/files.f --top cbfc_xcheck_tb --seed $(XCHECK_SEED) $(XCHECK_ARGS) \
	  > $(XCHECK_DIR)/sim.log 2>&1 || (tail -20 $(XCHECK_DIR)/sim.log; false)
	grep "^xcheck:" $(XCHECK_DIR)/sim.log
