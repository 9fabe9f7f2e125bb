# Hand-off of the frozen levels and of the late change's chip. PNR comes from
# tools/tools.mk, the flow's variables from flow/flow.mk.

# The layouts, their GDS and the frontend's views are read as they stand and are
# no prerequisites, because a rule that reached the flow's stages would rebuild
# a signed-off layout after any change of a flow script. make signoff builds
# them, and a missing one stops the hand-off.

HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_LOGS := $(BUILD_DIR)/handoff_logs
HANDOFF_CORNERS := fast typ slow
HANDOFF_MODES := func shift

# sign-off's names of the corners, whose parasitics it extracts
SIGNOFF_CORNER_fast := fast_1p32V_m40C
SIGNOFF_CORNER_typ := typ_1p20V_25C
SIGNOFF_CORNER_slow := slow_1p08V_125C

# The late change leaves the frontend as it was signed off, so the ECO's chip
# has no frontend of its own.
HANDOFF_SETS := frozen/frontend frozen/chip eco/chip
HANDOFF_LEVEL_frozen/frontend := frontend
HANDOFF_LEVEL_frozen/chip := chip
HANDOFF_LEVEL_eco/chip := chip
HANDOFF_RESULTS_frozen/frontend := $(BUILD_DIR)/frontend
HANDOFF_RESULTS_frozen/chip := $(BUILD_DIR)/chip
HANDOFF_RESULTS_eco/chip := $(BUILD_DIR)/eco/chip
HANDOFF_SIGNOFF_frozen/frontend ?= $(BUILD_DIR)/signoff/frontend
HANDOFF_SIGNOFF_frozen/chip ?= $(BUILD_DIR)/signoff/chip
HANDOFF_SIGNOFF_eco/chip ?= $(BUILD_DIR)/signoff/eco
HANDOFF_CHECKS_frozen/frontend := $(BUILD_DIR)/checks
HANDOFF_CHECKS_frozen/chip := $(BUILD_DIR)/checks
HANDOFF_CHECKS_eco/chip := $(BUILD_DIR)/eco/checks

# worst paths of each mode: setup at the slow corner, hold at the slow and fast corners
HANDOFF_PATHS := setup=$(SIGNOFF_CORNER_slow) hold=$(SIGNOFF_CORNER_slow) hold=$(SIGNOFF_CORNER_fast)

handoff_design = ecd_$(HANDOFF_LEVEL_$(1))
handoff_final = $(addprefix $(HANDOFF_RESULTS_$(1))/final/$(call handoff_design,$(1)).,$(2))
handoff_views = $(addprefix $(HANDOFF_RESULTS_$(1))/abstract/$(call handoff_design,$(1)),.lef \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib))
handoff_outputs = $(addprefix $(HANDOFF_DIR)/$(1)/$(call handoff_design,$(1)),.gds .v .lef \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef)) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/sdc/$(call handoff_design,$(1))_$(mode).sdc) \
  $(if $(filter chip,$(HANDOFF_LEVEL_$(1))),$(HANDOFF_DIR)/$(1)/pads.csv) $(HANDOFF_DIR)/$(1)/spares.csv \
  $(addprefix $(HANDOFF_DIR)/$(1)/reports/,signoff.json signoff.txt own_checks/summary.txt \
    $(if $(filter eco/%,$(1)),eco_changes.rpt eco_nets.rpt eco_nets_summary.txt))

define handoff_present
@for file in $(1); do \
  test -f $$file || { echo "handoff: $$file is missing; make signoff builds it"; exit 1; }; \
done
endef

# views of a chip layout, frozen or ECO, one corner a session as for the frontend;
# they are redone when the hash of the layout, the scripts or the views they read changes
HANDOFF_SRAM_TYPICAL := $(BUILD_DIR)/flow/views/$(SRAM)_typ_1p20V_25C.lib
handoff_view_inputs = $(call handoff_final,$(1),def spef) $(FRONTEND_VIEWS) $(FRONTEND_CLOCK) $(SRAM_VIEWS) \
  $(HANDOFF_SRAM_TYPICAL)

define chip_views
$(HANDOFF_RESULTS_$(1))/abstract.key: FORCE | $(SRAM_VIEWS) $(HANDOFF_SRAM_TYPICAL)
	$$(call handoff_present,$(HANDOFF_RESULTS_$(1))/final.odb $(call handoff_view_inputs,$(1)))
	@mkdir -p $(HANDOFF_RESULTS_$(1))/abstract
	@sha256sum $(FLOW_DIR)/lib/views.tcl $(FLOW_DIR)/lib/abstract.tcl $(FLOW_COMMON) $(FLOW_DIR)/chip/setup.tcl \
	    $(SDC_chip) $(call handoff_view_inputs,$(1)) > $$@.files
	@{ sed 's/ .*//' $$@.files; echo "$(PLATFORM_DIR)"; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1) views: inputs changed"; fi

$(call handoff_views,$(1)) &: $(HANDOFF_RESULTS_$(1))/abstract.key
	@for corner in $(HANDOFF_CORNERS); do \
	  LEVEL=chip STAGE=abstract VIEW_CORNER=$$$$corner FLOW_DIR=$(FLOW_DIR) BUILD_DIR=$(BUILD_DIR) \
	  RESULTS=$(HANDOFF_RESULTS_$(1)) PLATFORM_DIR=$(PLATFORM_DIR) NETLIST= SDC_FILE=$(SDC_chip) \
	  STAGE_INPUT=$(HANDOFF_RESULTS_$(1))/final.odb CLOCK_TREE_BUILT=1 \
	  $(PNR) -exit -no_splash -threads $(FLOW_THREADS) $(FLOW_DIR)/lib/views.tcl \
	    > $(HANDOFF_RESULTS_$(1))/abstract_$$$$corner.log 2>&1 \
	    || { rm -f $(call handoff_views,$(1)); echo "$(1) views: failed, see $(HANDOFF_RESULTS_$(1))/abstract_$$$$corner.log"; exit 1; }; \
	done
endef
$(eval $(call chip_views,frozen/chip))
$(eval $(call chip_views,eco/chip))

# pad list of a chip layout, compared with the document's
pad_list = PAD_LEFS="$(LEFS_chip)" PAD_DEF=$(1) PAD_CSV=$(2) PAD_DOC=doc/integration.rst \
  $(OPENROAD) -exit -no_splash scripts/pad_list.tcl

# spare list of a layout, in which every cell must be free
SPARE_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
spare_list = $(PYTHON) scripts/spare_list.py $(1) --lef $(SPARE_LEF) --out $(2) $(3)

# The ECO's change lists: the cells that the stage added and removed, checked
# against the frozen and ECO layouts, and every net whose wiring differs, by cause.
handoff_eco_changes = $(PYTHON) scripts/eco_nets.py $(BUILD_DIR)/chip/final/ecd_chip.def $(call handoff_final,$(1),def) \
  --ripped $(HANDOFF_RESULTS_$(1))/eco_ripped.rpt --changes $(HANDOFF_RESULTS_$(1))/eco_changes.rpt \
  --list $(HANDOFF_DIR)/$(1)/reports/eco_nets.rpt > $(HANDOFF_DIR)/$(1)/reports/eco_nets_summary.txt \
  && cp $(HANDOFF_RESULTS_$(1))/eco_changes.rpt $(HANDOFF_RESULTS_$(1))/eco_ripped.rpt $(HANDOFF_DIR)/$(1)/reports/ \
  && grep -E '^\((a|b|c)\) (pins|no pin)|^change list' $(HANDOFF_DIR)/$(1)/reports/eco_nets_summary.txt \
    | tr -s ' ' | sed 's|^|$(1): |' >> $(HANDOFF_LOGS)/$(1)/reports.txt

# one folder: layout, views, netlist, parasitics of the sign-off's run, constraints of each mode
define handoff_set
.PHONY: handoff-$(subst /,-,$(1))
handoff-$(subst /,-,$(1)): $(if $(filter chip,$(HANDOFF_LEVEL_$(1))),$(call handoff_views,$(1)))
	$$(call handoff_present,$(call handoff_final,$(1),gds v def) $(call handoff_views,$(1)))
	@rm -rf $(HANDOFF_DIR)/$(1) $(HANDOFF_LOGS)/$(1) $(HANDOFF_DIR)/README $(HANDOFF_DIR)/SHA256SUMS
	@mkdir -p $(HANDOFF_DIR)/$(1)/sdc $(HANDOFF_LOGS)/$(1)
	@cp $(call handoff_final,$(1),gds v) $(call handoff_views,$(1)) $(HANDOFF_DIR)/$(1)/
	@$(PYTHON) scripts/handoff_spef.py --run $(HANDOFF_SIGNOFF_$(1)) --def $(call handoff_final,$(1),def) \
	  --design $(call handoff_design,$(1)) --out $(HANDOFF_DIR)/$(1) \
	  $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(SIGNOFF_CORNER_$(corner))) \
	  > $(HANDOFF_LOGS)/$(1)/parasitics.txt || { rm -rf $(HANDOFF_DIR)/$(1); exit 1; }
	@$(PYTHON) scripts/handoff_reports.py --run $(HANDOFF_SIGNOFF_$(1)) --log $(HANDOFF_SIGNOFF_$(1)).txt \
	  --def $(call handoff_final,$(1),def) --design $(call handoff_design,$(1)) --checks $(HANDOFF_CHECKS_$(1)) \
	  $(addprefix --mode ,$(HANDOFF_MODES)) $(addprefix --path ,$(HANDOFF_PATHS)) \
	  --out $(HANDOFF_DIR)/$(1)/reports > $(HANDOFF_LOGS)/$(1)/reports.txt || { rm -rf $(HANDOFF_DIR)/$(1); exit 1; }
	$(if $(filter eco/%,$(1)),@$(call handoff_eco_changes,$(1)) || { rm -rf $(HANDOFF_DIR)/$(1); exit 1; })
	$$(call handoff_sdc_write,$(HANDOFF_DIR)/$(1),$(HANDOFF_LEVEL_$(1)))
	@( $$(call handoff_sdc_check,$(HANDOFF_DIR)/$(1),$(HANDOFF_LEVEL_$(1)),$(HANDOFF_SIGNOFF_$(1))) ) \
	  > $(HANDOFF_LOGS)/$(1)/sdc.txt; status=$$$$?; cat $(HANDOFF_LOGS)/$(1)/sdc.txt; \
	  test $$$$status -eq 0 || { rm -rf $(HANDOFF_DIR)/$(1); exit 1; }
	@cp $(HANDOFF_LOGS)/$(1)/sdc_*_arrivals.txt $(HANDOFF_DIR)/$(1)/reports/
	$(if $(filter chip,$(HANDOFF_LEVEL_$(1))),@$(call pad_list,$(call handoff_final,$(1),def),$(HANDOFF_DIR)/$(1)/pads.csv) \
	  > $(HANDOFF_LOGS)/$(1)/pads.log 2>&1; status=$$$$?; \
	  grep -E '^(FAIL|pad list|Error)' $(HANDOFF_LOGS)/$(1)/pads.log | sed 's|^|$(1): |' | tee $(HANDOFF_LOGS)/$(1)/pads.txt; \
	  exit $$$$status)
	@$(call spare_list,$(call handoff_final,$(1),def),$(HANDOFF_DIR)/$(1)/spares.csv,$(if $(filter eco/%,$(1)),--same-as $(HANDOFF_DIR)/frozen/chip/spares.csv)) \
	  2>&1 | sed 's|^|$(1): |' | tee $(HANDOFF_LOGS)/$(1)/spares.txt; \
	  test $$$${PIPESTATUS[0]} -eq 0 || { rm -rf $(HANDOFF_DIR)/$(1); exit 1; }
endef
$(foreach set,$(HANDOFF_SETS),$(eval $(call handoff_set,$(set))))

# the chips' SDC sessions read the partition's Liberty from its folder, and the
# ECO's spare list is compared with the frozen chip's
handoff-frozen-chip handoff-eco-chip: handoff-frozen-frontend
handoff-eco-chip: handoff-frozen-chip

define HANDOFF_README
Hand-off of Nouadhibou-ECD, written by make handoff (flow/handoff.mk).

frozen/frontend  the hardened partition ecd_frontend, as signed off
frozen/chip      the chip ecd_chip, as signed off, with ecd_frontend as a macro
eco/chip         the chip after the late change (residual threshold, NOTCH.THRESHOLD),
                 built as an ECO on frozen/chip

The late change leaves the frontend untouched. eco/chip places the same partition
and reads the views of frozen/frontend, so there is no eco/frontend.

Each folder holds the GDS, the abstract LEF, Liberty at the fast, typ and slow
corners (each written in a router session of its own), the final netlist, SPEF
of each corner, the SDC of the func and shift modes and a reports folder. The
chip folders also hold pads.csv, the pad list found in the layout by
scripts/pad_list.tcl. Every folder holds spares.csv, the spare cells found in
the layout by scripts/spare_list.py, each of them still free, and the list of
eco/chip equals that of frozen/chip. The integration notes (Hand-off files)
describe each file, and SHA256SUMS lists them.

Each SDC is the committed constraints of its level and mode as a timing session
of the folder's netlist and parasitics read them, written out again with every
budget as a number (scripts/handoff_sdc.tcl). The frontend's port budgets count
from the clock at the register nearest the mean arrival of its tree, named in
the file. Each SDC was then read alone in a fresh session at every corner, and
its port slacks compared with the sign-off run's (lines below).

The reports folder holds the sign-off report of the run named below, as the
command printed it (signoff.txt) and wrote it (signoff.json), the worst setup
and hold paths of each mode, and the project's own checks that read the same
layout. eco/chip adds the ECO's change lists: the cells added and removed, and
every net whose wiring differs from frozen/chip, by cause.

The platform's extraction rules for the router hold one corner, so the SPEF of
each corner is taken from the sign-off run named below, once the run is seen to
have read the same DEF and passed its parasitics check.
endef
export HANDOFF_README

.PHONY: handoff test-pad-list test-spare-list
handoff: $(addprefix handoff-,$(subst /,-,$(HANDOFF_SETS)))
	@missing=0; \
	for file in $(foreach set,$(HANDOFF_SETS),$(call handoff_outputs,$(set))); do \
	  test -s $$file || { echo "handoff: $$file is missing"; missing=1; }; \
	done; \
	test $$missing -eq 0 || exit 1
	@{ printf '%s\n\n' "$$HANDOFF_README"; \
	  echo "Repository at $$(git describe --always --dirty 2>/dev/null || echo 'no revision')."; \
	  $(foreach set,$(HANDOFF_SETS),cat $(HANDOFF_LOGS)/$(set)/parasitics.txt;) \
	  $(foreach set,$(HANDOFF_SETS),cat $(HANDOFF_LOGS)/$(set)/reports.txt;) \
	  $(foreach set,$(HANDOFF_SETS),grep -E '^FAIL|^pass [^:]*: [0-9]+ slacks' $(HANDOFF_LOGS)/$(set)/sdc.txt;) \
	  $(foreach set,$(HANDOFF_SETS),cat $(HANDOFF_LOGS)/$(set)/pads.txt 2>/dev/null;) \
	  $(foreach set,$(HANDOFF_SETS),cat $(HANDOFF_LOGS)/$(set)/spares.txt;) \
	  } | sed 's|$(HANDOFF_DIR)/||' > $(HANDOFF_DIR)/README
	@cd $(HANDOFF_DIR) && find $(HANDOFF_SETS) -type f | LC_ALL=C sort | xargs sha256sum > SHA256SUMS
	@cd $(HANDOFF_DIR) && find . -type f | LC_ALL=C sort | xargs ls -l | awk '{ printf "%12d  %s\n", $$5, $$9 }'

# the pad list of the frozen chip with two pads swapped must fail
test-pad-list:
	$(call handoff_present,$(BUILD_DIR)/chip/final/ecd_chip.def $(FRONTEND_VIEWS))
	@mkdir -p $(HANDOFF_LOGS)
	@sed '/^    - \(IO_BOND_\)\{0,1\}u_pad_enc_[ab] /{s/u_pad_enc_a /u_pad_enc_x /; s/u_pad_enc_b /u_pad_enc_a /; s/u_pad_enc_x /u_pad_enc_b /}' \
	  $(BUILD_DIR)/chip/final/ecd_chip.def > $(HANDOFF_LOGS)/swapped.def
	@! $(call pad_list,$(HANDOFF_LOGS)/swapped.def,$(HANDOFF_LOGS)/swapped.csv) > $(HANDOFF_LOGS)/test-pad-list.log 2>&1 \
	  || { tail -n 5 $(HANDOFF_LOGS)/test-pad-list.log; echo "test-pad-list: the swapped pads passed"; exit 1; }
	@grep -E '^(FAIL|pad list)' $(HANDOFF_LOGS)/test-pad-list.log
	@grep -q '^FAIL south side, pad 5: enc_b in the layout, enc_a in the document' $(HANDOFF_LOGS)/test-pad-list.log \
	  || { echo "test-pad-list: the swap was not found"; exit 1; }
	@echo "test-pad-list: passed"

# reports of the frozen chip against another layout, another run's printed
# report and own checks that did not read the layout must each fail
HANDOFF_TEST := $(HANDOFF_LOGS)/test-reports
handoff_reports_case = $(PYTHON) scripts/handoff_reports.py --run $(BUILD_DIR)/signoff/chip --design ecd_chip \
  --mode func --path setup=$(SIGNOFF_CORNER_slow) --out $(HANDOFF_TEST)/reports $(1) > $(HANDOFF_TEST)/$(2).log 2>&1
.PHONY: test-handoff-reports
test-handoff-reports:
	$(call handoff_present,$(BUILD_DIR)/chip/final/ecd_chip.def $(BUILD_DIR)/frontend/final/ecd_frontend.def \
	  $(BUILD_DIR)/signoff/chip.txt $(BUILD_DIR)/signoff/frontend.txt $(BUILD_DIR)/checks/inputs.sha256)
	@rm -rf $(HANDOFF_TEST) && mkdir -p $(HANDOFF_TEST)/checks
	@cp $(BUILD_DIR)/checks/summary.txt $(HANDOFF_TEST)/checks/
	@grep -v ' $(BUILD_DIR)/chip/final/ecd_chip.def$$' $(BUILD_DIR)/checks/inputs.sha256 > $(HANDOFF_TEST)/checks/inputs.sha256
	@$(call handoff_reports_case,--log $(BUILD_DIR)/signoff/chip.txt --def $(BUILD_DIR)/chip/final/ecd_chip.def \
	  --checks $(BUILD_DIR)/checks,good) || { cat $(HANDOFF_TEST)/good.log; echo "test-handoff-reports: the frozen chip failed"; exit 1; }
	@for case in layout log checks; do \
	  case $$case in \
	    layout) arguments="--log $(BUILD_DIR)/signoff/chip.txt --def $(BUILD_DIR)/frontend/final/ecd_frontend.def --checks $(BUILD_DIR)/checks";; \
	    log) arguments="--log $(BUILD_DIR)/signoff/frontend.txt --def $(BUILD_DIR)/chip/final/ecd_chip.def --checks $(BUILD_DIR)/checks";; \
	    checks) arguments="--log $(BUILD_DIR)/signoff/chip.txt --def $(BUILD_DIR)/chip/final/ecd_chip.def --checks $(HANDOFF_TEST)/checks";; \
	  esac; \
	  ! $(call handoff_reports_case,$$arguments,$$case) || { echo "test-handoff-reports: the case $$case passed"; exit 1; }; \
	  echo "$$case: $$(cat $(HANDOFF_TEST)/$$case.log)"; \
	done
	@echo "test-handoff-reports: passed"

# the spare lists of hand-written DEFs: a good one passes, alone and against its own
# list; an input off the tie net, a loaded output, an island short of a cell, a
# DEF without spares, a line that is not DEF and a moved spare against the good
# list must each fail for their own cause
SPARE_CASE := tests/cases/spare_list
SPARE_TEST := $(HANDOFF_LOGS)/test-spare-list
spare_case = $(call spare_list,$(1),$(SPARE_TEST)/$(2).csv,$(3)) > $(SPARE_TEST)/$(2).log 2>&1
test-spare-list:
	@rm -rf $(SPARE_TEST) && mkdir -p $(SPARE_TEST)
	@$(call spare_case,$(SPARE_CASE)/good.def,good) && $(call spare_case,$(SPARE_CASE)/good.def,same,--same-as $(SPARE_TEST)/good.csv) \
	  || { cat $(SPARE_TEST)/good.log $(SPARE_TEST)/same.log; echo "test-spare-list: the good case failed"; exit 1; }
	@cat $(SPARE_TEST)/good.log $(SPARE_TEST)/same.log
	@sed '/ROUTED Metal1 ( 13700 14200 )/a\      this line is not DEF' $(SPARE_CASE)/good.def > $(SPARE_TEST)/unparsed.def
	@for case in input_open output_loaded missing no_spares unparsed eco_moved; do \
	  case $$case in \
	    input_open) expected='^FAIL spare_c1_r0_nand2 (gate): not free, input B on data_q';; \
	    output_loaded) expected='^FAIL spare_c0_r0_inv_0 (gate): not free, output Y drives data_reg/D';; \
	    missing) expected='^FAIL spare_c1_r0 differs from the mix of the other islands: lacks nand2';; \
	    no_spares) expected='^FAIL .*: no spare cells';; \
	    unparsed) expected="^FAIL .*: NETS: cannot parse 'line'";; \
	    eco_moved) expected='^FAIL differs from .*: spare_c1_r0_nand2: x_um 111.840 -> 112.320';; \
	  esac; \
	  def=$(SPARE_CASE)/$$case.def; options=; \
	  test $$case = unparsed && def=$(SPARE_TEST)/unparsed.def; \
	  test $$case = eco_moved && options="--same-as $(SPARE_TEST)/good.csv"; \
	  ! $(call spare_case,$$def,$$case,$$options) || { echo "test-spare-list: the case $$case passed"; exit 1; }; \
	  grep -q "$$expected" $(SPARE_TEST)/$$case.log \
	    || { cat $(SPARE_TEST)/$$case.log; echo "test-spare-list: the case $$case failed for another cause"; exit 1; }; \
	  test ! -e $(SPARE_TEST)/$$case.csv || { echo "test-spare-list: the case $$case wrote a list"; exit 1; }; \
	  echo "$$case: $$(head -n 1 $(SPARE_TEST)/$$case.log)"; \
	done
	@echo "test-spare-list: passed"
