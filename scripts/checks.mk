BUILD_DIR ?= build
FLOW_DIR ?= flow
CHECKS_DIR ?= $(BUILD_DIR)/checks
STA ?= sta
OPENROAD ?= openroad
PYTHON ?= python3
VERILATOR ?= verilator
CHECK_THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
CHECK_SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist

# layouts: the final DEF once it exists, else the latest stage
CHECK_DEF_frontend ?= $(firstword $(wildcard $(addprefix $(BUILD_DIR)/frontend/,final/ecd_frontend.def route.def cts.def)))
CHECK_DEF_chip ?= $(firstword $(wildcard $(addprefix $(BUILD_DIR)/chip/,final/ecd_chip.def route.def cts.def)))
CHECK_START_DEF_frontend ?= $(BUILD_DIR)/frontend/floorplan.def
CHECK_START_DEF_chip ?= $(BUILD_DIR)/chip/floorplan.def
CHECK_PARTITION_LEF ?= $(BUILD_DIR)/frontend/abstract/ecd_frontend.lef
# the chip's GDS with fill and seal ring, the partition's cells inside it
CHECK_GDS_chip ?= $(BUILD_DIR)/chip/final/ecd_chip.gds

# netlists and parasitics: the sign-off run's once it has extracted the layout, else an estimate from the DEF
SIGNOFF_OUT_frontend ?= $(BUILD_DIR)/signoff/frontend
SIGNOFF_OUT_chip ?= $(BUILD_DIR)/signoff/chip
CHECK_SIGNOFF_CORNER_slow := slow_1p08V_125C
CHECK_SIGNOFF_CORNER_fast := fast_1p32V_m40C
define check_level_inputs
CHECK_NETLIST_$(1) ?= $$(or $$(wildcard $$(SIGNOFF_OUT_$(1))/layout/final.v),$$(CHECKS_DIR)/$(1)/netlist.v)
CHECK_SPEF_$(1)_slow ?= $$(or $$(wildcard $$(SIGNOFF_OUT_$(1))/parasitics/$$(CHECK_SIGNOFF_CORNER_slow).spef),$$(CHECKS_DIR)/$(1)/estimated.spef)
CHECK_SPEF_$(1)_fast ?= $$(or $$(wildcard $$(SIGNOFF_OUT_$(1))/parasitics/$$(CHECK_SIGNOFF_CORNER_fast).spef),$$(CHECKS_DIR)/$(1)/estimated.spef)
CHECK_IR_$(1) ?= $$(SIGNOFF_OUT_$(1))/ir

# the DEF's path is kept so that a change of stage remakes the views
$$(CHECKS_DIR)/$(1)/source.txt: FORCE
	@mkdir -p $$(@D)
	@echo "$$(CHECK_DEF_$(1))" | cmp -s - $$@ || echo "$$(CHECK_DEF_$(1))" > $$@

$$(CHECKS_DIR)/$(1)/netlist.v $$(CHECKS_DIR)/$(1)/estimated.spef &: $$(CHECKS_DIR)/$(1)/source.txt $$(CHECK_DEF_$(1)) scripts/layout_views.tcl
	@test -n "$$(CHECK_DEF_$(1))" || { echo "no layout of $(1) under $(BUILD_DIR)/$(1)"; exit 1; }
	@LEVEL=$(1) FLOW_DIR=$(FLOW_DIR) BUILD_DIR=$(BUILD_DIR) PLATFORM_DIR=$(PLATFORM_DIR) VIEW_DEF=$$(CHECK_DEF_$(1)) \
	VIEW_NETLIST=$$(CHECKS_DIR)/$(1)/netlist.v VIEW_SPEF=$$(CHECKS_DIR)/$(1)/estimated.spef \
	  $(OPENROAD) -exit -no_splash -threads $(CHECK_THREADS) scripts/layout_views.tcl > $$(CHECKS_DIR)/$(1)/views.log 2>&1 \
	  || { tail -n 5 $$(CHECKS_DIR)/$(1)/views.log; rm -f $$(CHECKS_DIR)/$(1)/netlist.v; exit 1; }
endef
$(foreach level,frontend chip,$(eval $(call check_level_inputs,$(level))))

FORCE:

# timing libraries by corner, pads and SRAMs included
CHECK_LIBS_slow ?= $(addprefix $(PLATFORM_DIR)/lib/,sg13g2_stdcell_slow_1p08V_125C.lib sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(CHECK_SRAM)_slow_1p08V_125C.lib)
CHECK_LIBS_fast ?= $(addprefix $(PLATFORM_DIR)/lib/,sg13g2_stdcell_fast_1p32V_m40C.lib sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(CHECK_SRAM)_fast_1p32V_m55C.lib)
CHECK_MODES ?= func shift
CHECK_CORNERS ?= slow fast
CHECK_FLAT_INPUTS = $(CHECK_NETLIST_chip) $(CHECK_NETLIST_frontend) $(CHECK_SPEF_chip_slow) $(CHECK_SPEF_frontend_slow) \
  $(CHECK_SPEF_chip_fast) $(CHECK_SPEF_frontend_fast)

# one flat session: top and partition netlists, each level's parasitics, one mode and corner
check_flat_session = CHECK_LIBS="$(CHECK_LIBS_$(2))" CHECK_NETLISTS="$(CHECK_NETLIST_chip) $(CHECK_NETLIST_frontend)" CHECK_TOP=ecd_chip CHECK_PARTITION=u_core.u_frontend CHECK_SPEF_TOP=$(CHECK_SPEF_chip_$(2)) CHECK_SPEF_PARTITION=$(CHECK_SPEF_frontend_$(2)) CHECK_SDC=constraints/chip_$(1).sdc CHECK_MODE=$(1) CHECK_CORNER=$(2)

.PHONY: own-checks check-flat-timing check-clock-tree check-utilization check-scan-shift check-encoder-latency check-em test-em \
  check-wide-metal-spacing test-wide-metal-spacing
OWN_CHECKS = check-flat-timing check-clock-tree check-utilization check-scan-shift check-encoder-latency check-em \
  check-wide-metal-spacing $(OWN_CHECKS_TOOLS)

# Every check runs even after a failure, and the figures are printed together
# at the end. The layouts, netlists and parasitics that the checks read are
# listed with their hashes, so that the hand-off can tell which layout they judged.
CHECK_READ = $(CHECK_DEF_chip) $(CHECK_GDS_chip) $(CHECK_DEF_frontend) $(CHECK_START_DEF_chip) $(CHECK_START_DEF_frontend) $(CHECK_FLAT_INPUTS)
own-checks:
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/summary.txt
	@sha256sum $(sort $(CHECK_READ)) > $(CHECKS_DIR)/inputs.sha256 || { echo "own checks: an input is missing"; exit 1; }
	@for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check > $(CHECKS_DIR)/$$check.log 2>&1; then result=pass; else result=FAIL; fi; \
	  echo "$$check: $$result"; \
	done > $(CHECKS_DIR)/summary.new; \
	grep -h '^FIGURE' $(addprefix $(CHECKS_DIR)/,$(addsuffix .log,$(OWN_CHECKS))) >> $(CHECKS_DIR)/summary.new; \
	echo "$$(grep -c ': FAIL$$' $(CHECKS_DIR)/summary.new) of $(words $(OWN_CHECKS)) own checks failed" >> $(CHECKS_DIR)/summary.new; \
	mv $(CHECKS_DIR)/summary.new $(CHECKS_DIR)/summary.txt; \
	cat $(CHECKS_DIR)/summary.txt; \
	grep -qx '0 of $(words $(OWN_CHECKS)) own checks failed' $(CHECKS_DIR)/summary.txt

# setup and hold, flat, in every mode at both corners
check-flat-timing: $(CHECK_FLAT_INPUTS)
	@mkdir -p $(CHECKS_DIR)/timing
	@$(if $(filter $(CHECKS_DIR)/%,$(CHECK_SPEF_chip_slow)),echo "note: parasitics estimated from the placement as the layout has not been extracted";) \
	status=0; \
	$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),\
	  $(call check_flat_session,$(mode),$(corner)) $(STA) -no_splash -exit scripts/flat_timing.tcl \
	    > $(CHECKS_DIR)/timing/$(mode)_$(corner).log 2>&1 & )) \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	for log in $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(CHECKS_DIR)/timing/$(mode)_$(corner).log)); do \
	  grep -E '^(pass|FAIL|FIGURE|Error)' $$log || { echo "no result in $$log"; status=1; }; \
	done; \
	cat $(CHECKS_DIR)/timing/*.log | awk '/^FIGURE flat_setup/ { if (setup == "" || $$3 < setup) setup = $$3 } \
	  /^FIGURE flat_hold/ { if (hold == "" || $$3 < hold) hold = $$3 } \
	  END { if (setup == "" || hold == "") exit 1; print "FIGURE flat_setup_slack_ns " setup; print "FIGURE flat_hold_slack_ns " hold }' \
	  || status=1; \
	exit $$status

# insertion delay and skew of core_clk over both levels, judged at the slow corner
CHECK_INSERTION_LIMIT ?= 3.5
CHECK_SKEW_LIMIT ?= 0.6
check-clock-tree: $(CHECK_FLAT_INPUTS)
	@mkdir -p $(CHECKS_DIR)/clock
	@status=0; \
	$(foreach corner,$(CHECK_CORNERS),\
	  $(call check_flat_session,func,$(corner)) CHECK_CLOCK=core_clk CHECK_JUDGED_CORNER=slow \
	  CHECK_INSERTION_LIMIT=$(CHECK_INSERTION_LIMIT) CHECK_SKEW_LIMIT=$(CHECK_SKEW_LIMIT) \
	  $(STA) -no_splash -exit scripts/clock_tree.tcl > $(CHECKS_DIR)/clock/$(corner).log 2>&1 || status=1; \
	  grep -vE '^(Warning|$$)' $(CHECKS_DIR)/clock/$(corner).log | tail -n 14;) \
	exit $$status

# cells of both levels and the SRAMs over the chip's core, at the floorplan and the final stage
CHECK_UTILIZATION_TARGET ?= 53
CHECK_UTILIZATION_TOLERANCE ?= 1.0
CHECK_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,sg13g2_tech.lef sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef $(CHECK_SRAM).lef) \
  $(CHECK_PARTITION_LEF)
check-utilization: $(CHECK_START_DEF_chip) $(CHECK_START_DEF_frontend) $(CHECK_DEF_chip) $(CHECK_DEF_frontend)
	@$(PYTHON) scripts/utilization.py $(addprefix --lef ,$(CHECK_LEFS)) \
	  --start $(CHECK_START_DEF_chip) $(CHECK_START_DEF_frontend) --final $(CHECK_DEF_chip) $(CHECK_DEF_frontend) \
	  --macros 12 --target $(CHECK_UTILIZATION_TARGET) --tolerance $(CHECK_UTILIZATION_TOLERANCE)

# scan flush through both chains of the layout's netlists, in Verilator with cell models from Liberty
CHECK_SCAN_REPORTS ?= $(BUILD_DIR)/frontend/scan_chains.rpt $(BUILD_DIR)/chip/scan_chains.rpt
CHECK_SRAM_MODELS ?= $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/,$(CHECK_SRAM).v \
  RM_IHPSG13_1P_core_behavioral_bm_bist.v)
CHECK_SCAN_MODELS = $(CELL_MODELS) $(PAD_MODELS) tb/cells/sg13g2_slgcp_1.v tb/cells/bondpad_70x70.v $(CHECK_SRAM_MODELS)
check-scan-shift: $(CHECK_NETLIST_chip) $(CHECK_NETLIST_frontend) $(CHECK_SCAN_MODELS) $(CHECK_SCAN_REPORTS) tb/ecd_chip_scan_tb.sv
	@mkdir -p $(CHECKS_DIR)/scan
	@$(VERILATOR) --binary --timing -j $(CHECK_THREADS) --x-initial unique --x-assign unique -DFUNCTIONAL \
	  -Wno-fatal -Wno-lint -Wno-style --top-module ecd_chip_scan_tb -Mdir $(CHECKS_DIR)/scan/verilator -o sim \
	  $(CHECK_SCAN_MODELS) $(CHECK_NETLIST_frontend) $(CHECK_NETLIST_chip) tb/ecd_chip_scan_tb.sv \
	  > $(CHECKS_DIR)/scan/build.log 2>&1 || { tail -n 20 $(CHECKS_DIR)/scan/build.log; exit 1; }
	@lengths=$$(awk '$$1 == "chain" && $$3 == "length" { sum[$$2] += $$4 } END { printf "%d,%d", sum[0], sum[1] }' \
	  $(CHECK_SCAN_REPORTS)) || exit 1; \
	flops=$$(cat $(CHECK_NETLIST_frontend) $(CHECK_NETLIST_chip) | grep -cE '^ *sg13g2_sdf'); \
	echo "stitching: chains of $$lengths flops, $$flops scan flops in the netlists"; \
	$(CHECKS_DIR)/scan/verilator/sim +verilator+rand+reset+2 +chain_lengths=$$lengths +scan_flops=$$flops \
	  > $(CHECKS_DIR)/scan/run.log 2>&1; status=$$?; \
	grep -E '^(chain|FAIL|FIGURE|BENCH)' $(CHECKS_DIR)/scan/run.log; \
	test $$status -eq 0 && grep -qx 'BENCH PASS' $(CHECKS_DIR)/scan/run.log

# encoder edge to angle: the tracker bench's worst count plus the pad and clock delays of the layout at the slow corner
CHECK_LATENCY_CYCLES ?= 6
check-encoder-latency: $(CHECK_FLAT_INPUTS)
	@mkdir -p $(CHECKS_DIR)/encoder
	@$(VERILATOR) --binary --timing -j $(CHECK_THREADS) -f tb/unit/ecd_angle_tracker_tb.f --top-module ecd_angle_tracker_tb \
	  -Mdir $(CHECKS_DIR)/encoder/verilator -o sim > $(CHECKS_DIR)/encoder/build.log 2>&1 \
	  || { tail -n 20 $(CHECKS_DIR)/encoder/build.log; exit 1; }
	@$(CHECKS_DIR)/encoder/verilator/sim > $(CHECKS_DIR)/encoder/bench.log 2>&1 || { tail -n 20 $(CHECKS_DIR)/encoder/bench.log; exit 1; }
	@$(call check_flat_session,func,slow) CHECK_BENCH_LOG=$(CHECKS_DIR)/encoder/bench.log CHECK_ENCODER_PORTS="enc_a enc_b enc_z" \
	CHECK_FIRST_STAGE='u_core.u_tracker.u_sync_*.stage1*' CHECK_ANGLE_REGISTERS='^u_core\.u_tracker\.angle\[\d+\]' \
	CHECK_LATENCY_CYCLES=$(CHECK_LATENCY_CYCLES) \
	  $(STA) -no_splash -exit scripts/encoder_latency.tcl > $(CHECKS_DIR)/encoder/timing.log 2>&1; status=$$?; \
	grep -E '^(pass|FAIL|FIGURE|bench|Error)' $(CHECKS_DIR)/encoder/timing.log; exit $$status

# DC current density of every supply segment of sign-off's ir run, both levels
CHECK_EM_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef $(CHECK_SRAM).lef) $(CHECK_PARTITION_LEF)
check-em:
	@status=0; \
	for level in frontend chip; do \
	  case $$level in frontend) layout=$(CHECK_DEF_frontend); ir=$(CHECK_IR_frontend);; chip) layout=$(CHECK_DEF_chip); ir=$(CHECK_IR_chip);; esac; \
	  echo "$$level: $$ir against $$layout"; \
	  $(PYTHON) scripts/em_check.py --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(addprefix --lef ,$(CHECK_EM_LEFS)) \
	    --def "$$layout" --ir $$ir --label _$$level || status=1; \
	done; \
	exit $$status

# the EM script on hand-made segments: all under the limits passes, one over fails
test-em:
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) scripts/em_check.py --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --def tests/cases/em/layout.def \
	  --ir tests/cases/em/within > $(CHECKS_DIR)/test-em-within.log 2>&1 \
	  || { cat $(CHECKS_DIR)/test-em-within.log; echo "test-em: the case within the limits failed"; exit 1; }
	@! $(PYTHON) scripts/em_check.py --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --def tests/cases/em/layout.def \
	  --ir tests/cases/em/over > $(CHECKS_DIR)/test-em-over.log 2>&1 \
	  || { cat $(CHECKS_DIR)/test-em-over.log; echo "test-em: the case over the limit passed"; exit 1; }
	@grep -q '^FAIL VDD Metal1' $(CHECKS_DIR)/test-em-over.log || { cat $(CHECKS_DIR)/test-em-over.log; exit 1; }
	@echo "test-em: passed"

# the kit's recommended rule TM2.bR on the chip's GDS: 5 um beside a TopMetal2 line wider than 5 um over
# a parallel run of more than 50 um. Sign-off's deck does not judge it, and the kit's own deck, run with
# its recommended rules, reports no marker where two wide lines face each other (two 10 um lines 3 um
# apart over 2,266 um gave none), so the rule is measured here.
check-wide-metal-spacing:
	@test -f $(CHECK_GDS_chip) || { echo "no GDS $(CHECK_GDS_chip)"; exit 1; }
	@$(PYTHON) scripts/wide_metal_spacing.py $(CHECK_GDS_chip) --top ecd_chip --layer 134/0 \
	  --width 5.0 --space 5.0 --run 50.0 --rule TM2.bR --figure tm2_br_markers

# the check on hand-made layouts: each case's exit status and marker count
WIDE_METAL_TEST := $(CHECKS_DIR)/test-wide-metal-spacing
WIDE_METAL_CASES := rings:1:1 wide_thin:1:1 in_cell:1:1 spaced:0:0 thin:0:0 short:0:0 empty:2:
test-wide-metal-spacing:
	@rm -rf $(WIDE_METAL_TEST) && mkdir -p $(WIDE_METAL_TEST)
	@$(PYTHON) tests/cases/wide_metal_spacing/make_cases.py \
	  $(foreach case,$(WIDE_METAL_CASES),$(word 1,$(subst :, ,$(case))) $(WIDE_METAL_TEST)/$(word 1,$(subst :, ,$(case))).gds)
	@status=0; \
	for case in $(WIDE_METAL_CASES); do \
	  name=$${case%%:*}; rest=$${case#*:}; want_status=$${rest%%:*}; want_markers=$${rest#*:}; \
	  $(PYTHON) scripts/wide_metal_spacing.py $(WIDE_METAL_TEST)/$$name.gds --top case > $(WIDE_METAL_TEST)/$$name.log 2>&1; \
	  got_status=$$?; got_markers=$$(sed -n 's/^FIGURE tm2_br_markers //p' $(WIDE_METAL_TEST)/$$name.log); \
	  if [ "$$got_status" = "$$want_status" ] && [ "$$got_markers" = "$$want_markers" ]; then \
	    echo "$$name: exit $$got_status, $${got_markers:-no} markers, as expected"; \
	  else \
	    cat $(WIDE_METAL_TEST)/$$name.log; \
	    echo "test-wide-metal-spacing: $$name gave exit $$got_status and '$$got_markers' markers, not $$want_status and '$$want_markers'"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
