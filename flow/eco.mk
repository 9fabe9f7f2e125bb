# Layout of the late change as an ECO on the signed-off chip. The routed chip
# database, its netlist and parasitics, and the frontend's views and GDS are
# read as they stand and never rebuilt here, so they are hashed but are no
# prerequisites. The patched netlist comes from the rule of eco/eco.mk.

ECO_CHIP := $(BUILD_DIR)/eco/chip
ECO_FROZEN := $(BUILD_DIR)/chip
ECO_PATCHED := $(BUILD_DIR)/eco/synth/netlist.v
ECO_SOURCES = $(BUILD_DIR)/eco/src/rtl/ecd_pkg.sv \
  $(filter-out %/ecd_pkg.sv,$(sort $(wildcard $(BUILD_DIR)/eco/src/rtl/*.sv)))
PYTHON ?= python3
SOLVER ?= z3

ECO_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(filter %_slow_1p08V_125C.lib,$(SRAM_VIEWS)) $(BUILD_DIR)/frontend/abstract/ecd_frontend_slow.lib
ECO_FROZEN_FILES := $(ECO_FROZEN)/final.odb $(addprefix $(ECO_FROZEN)/final/ecd_chip.,v def spef) \
  $(FRONTEND_VIEWS) $(FRONTEND_CLOCK) $(BUILD_DIR)/frontend/figures.tcl

# scan_en is held low, so scan flops compare by their functional data, and the
# scan outputs, which the chains drive and the RTL ties, are not compared; nor
# are the spare cells, which no synthesized netlist has and the change leaves alone
ECO_PATCH_OPTIONS := $(addprefix --hold ,$(addsuffix =0,$(SCAN_CONSTANTS))) \
  $(addprefix --unchecked ,$(addsuffix *,$(SCAN_PORTS))) --unchecked 'spare_c*' --solver $(SOLVER)

.PHONY: eco-patch eco-layout eco-gds eco-count eco-equiv eco-scan
eco-patch: $(ECO_CHIP)/patch.txt
eco-layout: $(ECO_CHIP)/final.odb
eco-gds: $(ECO_CHIP)/final/ecd_chip.gds
eco-count: $(ECO_CHIP)/final.odb
	@cat $(ECO_CHIP)/eco_count.txt

define eco_frozen_present
@for file in $(ECO_FROZEN_FILES); do \
  test -f $$file || { echo "eco: $$file is missing; the signed-off chip must be built first"; exit 1; }; \
done
endef

# functional patch of the routed netlist
$(ECO_CHIP)/patch.key: FORCE | $(ECO_PATCHED) $(SRAM_VIEWS)
	$(eco_frozen_present)
	@mkdir -p $(@D)
	@sha256sum scripts/eco_patch.py $(ECO_PATCHED) $(ECO_FROZEN)/final/ecd_chip.v $(ECO_LIBS) > $@.files
	@{ sed 's/ .*//' $@.files; echo "$(ECO_PATCH_OPTIONS)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco patch: inputs changed"; fi

$(ECO_CHIP)/patch.txt: $(ECO_CHIP)/patch.key
	@$(PYTHON) scripts/eco_patch.py --routed $(ECO_FROZEN)/final/ecd_chip.v --patched $(ECO_PATCHED) \
	  $(addprefix --lib ,$(ECO_LIBS)) $(ECO_PATCH_OPTIONS) --out $@.new --report $(ECO_CHIP)/patch.rpt \
	  > $(ECO_CHIP)/patch.log 2>&1 || { tail -n 5 $(ECO_CHIP)/patch.log; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $(ECO_CHIP)/patch.log

# the patch on the routed database, with its own placement, repair, routing and reports
ECO_SCRIPTS := $(FLOW_COMMON) $(addprefix $(FLOW_DIR)/lib/,scan_objects.tcl report.tcl clock_report.tcl) \
  $(FLOW_DIR)/chip/eco.tcl $(FLOW_DIR)/chip/setup.tcl

$(ECO_CHIP)/eco.key: FORCE | $(ECO_CHIP)/patch.txt
	$(eco_frozen_present)
	@sha256sum $(ECO_SCRIPTS) $(SDC_chip) $(ECO_CHIP)/patch.txt $(SRAM_VIEWS) \
	  $(filter-out %.odb,$(ECO_FROZEN_FILES)) > $@.files
	@{ sed 's/ .*//' $@.files; echo "$(PLATFORM_DIR)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco layout: inputs changed"; fi

$(ECO_CHIP)/final.odb: $(ECO_CHIP)/eco.key
	@echo "eco layout: running"
	@start=$$(date +%s); \
	LEVEL=chip STAGE=final FLOW_DIR=$(FLOW_DIR) BUILD_DIR=$(BUILD_DIR) RESULTS=$(ECO_CHIP) \
	PLATFORM_DIR=$(PLATFORM_DIR) NETLIST= SDC_FILE=$(SDC_chip) STAGE_INPUT=$(ECO_FROZEN)/final.odb \
	CLOCK_TREE_BUILT=1 ECO_PATCH=$(ECO_CHIP)/patch.txt FROZEN_SPEF=$(ECO_FROZEN)/final/ecd_chip.spef \
	$(PNR) -exit -no_splash -threads $(FLOW_THREADS) $(FLOW_DIR)/chip/eco.tcl > $(ECO_CHIP)/eco.log 2>&1 \
	  || { rm -f $@; echo "eco layout: failed, see $(ECO_CHIP)/eco.log"; exit 1; }; \
	echo "eco layout $$(( $$(date +%s) - start )) s" | tee -a $(ECO_CHIP)/times.txt
	@cat $(ECO_CHIP)/eco_count.txt

# GDS as the frozen chip's, from the ECO's DEF; only the kit's views are prerequisites
LEFS_eco/chip := $(LEFS_chip)
GDS_eco/chip := $(GDS_chip)
GDS_PREREQUISITES_eco/chip := $(filter $(PLATFORM_DIR)/%,$(GDS_chip))
$(eval $(call flow_stream,eco/chip,ecd_chip))
$(eval $(call flow_seal,eco/chip))

# equivalence of the ECO's netlist with the patched RTL, by the frozen levels' rule
TOP_eco := $(TOP_chip)
BOX_eco := $(BOX_chip)
CLOCKS_eco := $(CLOCKS_chip)
EQUIV_LIBS_eco = $(EQUIV_LIBS_chip)
EQUIV_MODELS_eco := $(EQUIV_MODELS_chip)
EQUIV_NETLIST_eco := $(ECO_CHIP)/final/ecd_chip.v
EQUIV_STAGES_eco := $(BUILD_DIR)/eco/synth/stages

eco-equiv: RTL_FILES = $(ECO_SOURCES)
eco-equiv: $(ECO_CHIP)/final.odb $(EQUIV_JOB) $(PAD_MODELS)
	$(call run_equiv,eco)

# scan flush through the ECO's chains, by the frozen levels' check on the ECO's layout
eco-scan: $(ECO_CHIP)/final.odb
	@$(MAKE) --no-print-directory check-scan-shift CHECKS_DIR=$(BUILD_DIR)/eco/checks \
	  CHECK_DEF_chip=$(ECO_CHIP)/final/ecd_chip.def SIGNOFF_OUT_chip=$(BUILD_DIR)/eco/signoff \
	  CHECK_SCAN_REPORTS="$(BUILD_DIR)/frontend/scan_chains.rpt $(ECO_CHIP)/scan_chains.rpt"

# the project's own checks on the ECO's layout: its extraction from the ECO's sign-off run, the frozen
# partition, the patched RTL and netlist for the four-state run
.PHONY: eco-own-checks
eco-own-checks: $(ECO_CHIP)/final.odb
	@$(MAKE) --no-print-directory own-checks CHECKS_DIR=$(BUILD_DIR)/eco/checks \
	  CHECK_DEF_chip=$(ECO_CHIP)/final/ecd_chip.def SIGNOFF_OUT_chip=$(BUILD_DIR)/signoff/eco \
	  CHECK_GDS_chip=$(ECO_CHIP)/final/ecd_chip.gds \
	  CHECK_SCAN_REPORTS="$(BUILD_DIR)/frontend/scan_chains.rpt $(ECO_CHIP)/scan_chains.rpt" \
	  RTL_FILES="$(ECO_SOURCES)" \
	  FOUR_STATE_NETLISTS="$(BUILD_DIR)/frontend/synth/netlist.v $(ECO_PATCHED)"

# the net groups of a hand-written pair of DEFs, and a DEF with a line that is not DEF
ECO_NETS_CASE := tests/cases/eco_nets
.PHONY: test-eco-nets
test-eco-nets:
	@mkdir -p $(BUILD_DIR)/eco/test
	@$(PYTHON) scripts/eco_nets.py $(ECO_NETS_CASE)/frozen.def $(ECO_NETS_CASE)/eco.def --ripped $(ECO_NETS_CASE)/ripped.txt \
	  > $(BUILD_DIR)/eco/test/case.txt || { cat $(BUILD_DIR)/eco/test/case.txt; exit 1; }
	@grep -E '^\((a|b|c)\) (pins|no pin)' $(BUILD_DIR)/eco/test/case.txt | cut -c1-3,57-64 | tr -s ' ' | tr '\n' ' ' | \
	  grep -qx '(a) 3 (b) 1 (c) 1 ' || { cat $(BUILD_DIR)/eco/test/case.txt; echo "test-eco-nets: wrong groups"; exit 1; }
	@sed '/ROUTED Metal3 ( 60400 30500 )/a\      this line is not DEF' $(ECO_NETS_CASE)/eco.def > $(BUILD_DIR)/eco/test/bad.def
	@! $(PYTHON) scripts/eco_nets.py $(ECO_NETS_CASE)/frozen.def $(BUILD_DIR)/eco/test/bad.def > $(BUILD_DIR)/eco/test/bad.txt 2>&1 \
	  || { echo "test-eco-nets: the broken DEF passed"; exit 1; }
	@grep '^FAIL' $(BUILD_DIR)/eco/test/bad.txt
	@echo "test-eco-nets: passed"
