TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck
TOOL_THREADS ?= 4

BUILD_DIR ?= build
CONSTRAINTS_DIR ?= constraints
SDC_HELPER_DIR ?= /opt/signoff

# sources, package first
RTL_FILES ?= rtl/ecd_pkg.sv $(filter-out rtl/ecd_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# kit views at the slow corner
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
STDCELL_LIB := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
IO_LIB := $(KIT_REF)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
SRAM_LIB := $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
STDCELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
IO_LEF := $(KIT_REF)/sg13g2_io/lef/sg13g2_io.lef
SRAM_LEF := $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
SRAM_MODELS := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
KIT_LIBS := $(STDCELL_LIB) $(IO_LIB) $(SRAM_LIB)
KIT_LEFS := $(TECH_LEF) $(STDCELL_LEF) $(IO_LEF) $(SRAM_LEF)

# levels
TOP_frontend ?= ecd_frontend
TOP_chip ?= ecd_chip
BOX_frontend :=
BOX_chip := ecd_frontend
SDC_frontend ?= $(CONSTRAINTS_DIR)/frontend_flow.sdc
SDC_chip ?= $(CONSTRAINTS_DIR)/chip_flow.sdc
VIEWS_frontend :=
VIEWS_chip ?= $(BUILD_DIR)/frontend/abstract/ecd_frontend_slow.lib
CLOCKS_frontend := clk
CLOCKS_chip := clk adc_dclk spi_sclk

# cell models, made from the kit's Liberty; clock gates get none
CELL_MODELS := $(BUILD_DIR)/tools/cells/sg13g2_stdcell_models.v
PAD_MODELS := $(BUILD_DIR)/tools/cells/sg13g2_io_models.v

$(CELL_MODELS): $(STDCELL_LIB)
	@mkdir -p $(@D)
	$(SYNTH) models --lib $(STDCELL_LIB) -o $@

$(PAD_MODELS): $(IO_LIB)
	@mkdir -p $(@D)
	$(SYNTH) models --lib $(IO_LIB) -o $@

.PHONY: cell-models
cell-models: $(CELL_MODELS) $(PAD_MODELS)

# synthesis
SYNTH_SCRIPT := $(TOOLS_DIR)/synth.tcl
SYNTH_SDC_FILES := $(wildcard $(CONSTRAINTS_DIR)/*.sdc)

define run_synth
@mkdir -p $(@D)
@rm -f $@
$(SYNTH) --run-record $(@D)/run.json $(SYNTH_SCRIPT) $(1) \
  top $(TOP_$(1)) \
  rtl "$(RTL_FILES)" \
  box "$(BOX_$(1))" \
  views "$(VIEWS_$(1))" \
  libs "$(KIT_LIBS)" \
  lefs "$(KIT_LEFS)" \
  sdc $(SDC_$(1)) \
  sdc_dir $(SDC_HELPER_DIR) \
  threads $(TOOL_THREADS) \
  out $(@D) \
  > $(@D)/synth.log 2>&1; \
status=$$?; \
grep -E '^ERROR|FLOW-04[0124]|PROOF-001|SEQ-011' $(@D)/synth.log; \
cat $(@D)/counts.txt 2>/dev/null; \
exit $$status
endef

.PHONY: synth-frontend synth-chip
synth-frontend: $(BUILD_DIR)/frontend/synth/netlist.v
synth-chip: $(BUILD_DIR)/chip/synth/netlist.v

$(BUILD_DIR)/frontend/synth/netlist.v: $(SYNTH_SCRIPT) $(RTL_FILES) $(SDC_frontend) $(SYNTH_SDC_FILES)
	$(call run_synth,frontend)

$(BUILD_DIR)/chip/synth/netlist.v: $(SYNTH_SCRIPT) $(RTL_FILES) $(SDC_chip) $(SYNTH_SDC_FILES) $(VIEWS_chip)
	$(call run_synth,chip)

# equivalence of the last netlist with the RTL
EQUIV_BUDGET_S ?= 3600
EQUIV_GOLDEN_X ?= free
EQUIV_JOB := $(TOOLS_DIR)/eqcheck/job.tcl
EQUIV_NETLIST_frontend ?= $(firstword $(wildcard $(BUILD_DIR)/frontend/place/netlist.v) $(BUILD_DIR)/frontend/synth/netlist.v)
EQUIV_NETLIST_chip ?= $(firstword $(wildcard $(BUILD_DIR)/chip/place/netlist.v) $(BUILD_DIR)/chip/synth/netlist.v)
EQUIV_STAGES_frontend ?= $(BUILD_DIR)/frontend/synth/stages
EQUIV_STAGES_chip ?= $(BUILD_DIR)/chip/synth/stages

# Pads are proved as the buffers of their Liberty functions, because as boxes their outputs would be
# free and scan_en, held low at its pad, would not reach the scan flops.
EQUIV_LIBS_frontend := $(KIT_LIBS)
EQUIV_LIBS_chip = $(STDCELL_LIB) $(SRAM_LIB) $(VIEWS_chip)
EQUIV_MODELS_frontend :=
EQUIV_MODELS_chip := $(PAD_MODELS)
PHYSICAL_CELLS := bondpad_70x70 sg13g2_Corner sg13g2_Filler* sg13g2_fill_* sg13g2_decap_* \
  sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss
SCAN_PORTS := scan_out
SCAN_CONSTANTS := scan_en

# eqcheck refuses a path through a link and inputs in its own folder, so it runs in the real folder
# with its inputs one level below
define run_equiv
@rm -rf $(BUILD_DIR)/$(1)/synth/equiv
@mkdir -p $(BUILD_DIR)/$(1)/synth/equiv/in
if grep -q 'sg13g2_sdf' $(EQUIV_NETLIST_$(1)); then removed="$(SCAN_PORTS)"; else removed=; fi; \
$(SYNTH) ref --top $(TOP_$(1)) --threads $(TOOL_THREADS) \
  $(addprefix --lib ,$(EQUIV_LIBS_$(1))) \
  $(addprefix --blackbox ,$(BOX_$(1))) \
  $$(for port in $$removed; do echo --remove-port $$port; done) \
  --findings $(BUILD_DIR)/$(1)/synth/equiv/in/ref.findings \
  -o $(BUILD_DIR)/$(1)/synth/equiv/in/ref.v \
  $(RTL_FILES) $(EQUIV_MODELS_$(1)) \
  > $(BUILD_DIR)/$(1)/synth/equiv/ref.log 2>&1 || { cat $(BUILD_DIR)/$(1)/synth/equiv/ref.log; exit 1; }; \
tclsh $(EQUIV_JOB) \
  work $(BUILD_DIR)/$(1)/synth/equiv \
  top $(TOP_$(1)) \
  netlist $(EQUIV_NETLIST_$(1)) \
  stages $(EQUIV_STAGES_$(1)) \
  libs "$(realpath $(EQUIV_LIBS_$(1)))" \
  models "$(EQUIV_MODELS_$(1))" \
  clocks "$(CLOCKS_$(1))" \
  physical_cells "$(PHYSICAL_CELLS)" \
  scan_ports "$$removed" \
  scan_constants "$$(test -n "$$removed" && echo $(SCAN_CONSTANTS))" \
  golden_x $(EQUIV_GOLDEN_X) \
  threads $(TOOL_THREADS) \
  budget $(EQUIV_BUDGET_S)
cd -P $(BUILD_DIR)/$(1)/synth/equiv && $(EQUIV) --config job.yaml
endef

.PHONY: equiv-frontend equiv-chip
equiv-frontend: $(EQUIV_NETLIST_frontend) $(EQUIV_JOB) $(RTL_FILES)
	$(call run_equiv,frontend)

equiv-chip: $(EQUIV_NETLIST_chip) $(EQUIV_JOB) $(RTL_FILES) $(VIEWS_chip) $(PAD_MODELS)
	$(call run_equiv,chip)

# simulation: make sim-BENCH runs the bench module BENCH from its file list
SIM_SEED ?= 1
SIM_TOP ?= $*
SIM_LIST ?= tb/$*.f
SIM_ARGS ?=
SIM_LIBRARIES := $(CELL_MODELS) $(PAD_MODELS) $(SRAM_MODELS)

sim-%: $(CELL_MODELS) $(PAD_MODELS)
	$(SIM) sim -f $(SIM_LIST) $(addprefix -v ,$(SIM_LIBRARIES)) --top $(SIM_TOP) --seed $(SIM_SEED) \
	  --threads $(TOOL_THREADS) $(SIM_ARGS)

# lint, with the kit's models read as trusted text
LINT_RULES ?= chip
LINT_STUBS := $(BUILD_DIR)/tools/cells/lint_stubs.v
LINT_OURS := $(CELL_MODELS) $(PAD_MODELS) $(LINT_STUBS) $(SRAM_MODELS)

# the clock gate has no model that lint can build, so it is declared with its ports alone
$(LINT_STUBS):
	@mkdir -p $(@D)
	echo 'module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK); endmodule' > $@

.PHONY: lint-frontend lint-chip
lint-frontend lint-chip: lint-%: $(LINT_OURS)
	$(SYNTH) lint --top $(TOP_$*) --threads $(TOOL_THREADS) --rules $(LINT_RULES) --portable --empty-blackboxes \
	  --gate sg13g2_slgcp_1 \
	  $(addprefix --ours ,$(LINT_OURS)) $(RTL_FILES)

# every tool of this file is on the path
.PHONY: tools-present
tools-present:
	@for command in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
	  command -v $$command > /dev/null || { echo "missing tool: $$command"; exit 1; }; \
	done
