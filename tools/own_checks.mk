# four-state run of the chip in the simulator named in tools.mk: every output pin must be 0 or 1 after the reset
OWN_CHECKS_TOOLS := check-four-state
FOUR_STATE_DIR ?= $(BUILD_DIR)/checks/four_state
FOUR_STATE_MODELS = $(CELL_MODELS) tb/cells/sg13g2_slgcp_1.v $(PAD_MODELS) $(SRAM_MODELS)
FOUR_STATE_NETLISTS ?= $(BUILD_DIR)/frontend/synth/netlist.v $(BUILD_DIR)/chip/synth/netlist.v

define run_four_state
$(SIM) sim $(2) tb/ecd_chip_xcheck_tb.sv -DFUNCTIONAL $(3) $(addprefix -v ,$(FOUR_STATE_MODELS)) \
  --top ecd_chip_xcheck_tb --seed $(SIM_SEED) --threads $(TOOL_THREADS) +run=_$(1) > $(FOUR_STATE_DIR)/$(1).log 2>&1; \
status=$$?; grep -E '^(FAIL|FIGURE|BENCH)|ERROR' $(FOUR_STATE_DIR)/$(1).log; \
test $$status -eq 0 && grep -qx 'BENCH PASS' $(FOUR_STATE_DIR)/$(1).log || { echo "$(1): four-state run failed"; exit 1; }
endef

.PHONY: check-four-state
# the netlists are read as they stand, since a check must not start synthesis
check-four-state: $(FOUR_STATE_MODELS) $(RTL_FILES) tb/ecd_chip_xcheck_tb.sv
	@mkdir -p $(FOUR_STATE_DIR)
	@for netlist in $(FOUR_STATE_NETLISTS); do test -f $$netlist || { echo "no netlist $$netlist"; exit 1; }; done
	@$(call run_four_state,rtl,$(RTL_FILES),)
	@$(call run_four_state,netlist,$(FOUR_STATE_NETLISTS),-nospecify)
