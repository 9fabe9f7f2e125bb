# Hand-off of the frozen levels, of the late change's chip and of its metal revision.
# PNR comes from tools/tools.mk, the flow's variables from flow/flow.mk.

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
# and its metal revision have no frontend of their own.
HANDOFF_SETS := frozen/frontend frozen/chip eco/chip metal/chip
HANDOFF_LEVEL_frozen/frontend := frontend
HANDOFF_LEVEL_frozen/chip := chip
HANDOFF_LEVEL_eco/chip := chip
HANDOFF_LEVEL_metal/chip := chip
HANDOFF_RESULTS_frozen/frontend := $(BUILD_DIR)/frontend
HANDOFF_RESULTS_frozen/chip := $(BUILD_DIR)/chip
HANDOFF_RESULTS_eco/chip := $(BUILD_DIR)/eco/chip
HANDOFF_RESULTS_metal/chip := $(BUILD_DIR)/metal/chip
HANDOFF_SIGNOFF_frozen/frontend ?= $(BUILD_DIR)/signoff/frontend
HANDOFF_SIGNOFF_frozen/chip ?= $(BUILD_DIR)/signoff/chip
HANDOFF_SIGNOFF_eco/chip ?= $(BUILD_DIR)/signoff/eco
HANDOFF_SIGNOFF_metal/chip ?= $(BUILD_DIR)/signoff/metal
HANDOFF_CHECKS_frozen/frontend := $(BUILD_DIR)/checks
HANDOFF_CHECKS_frozen/chip := $(BUILD_DIR)/checks
HANDOFF_CHECKS_eco/chip := $(BUILD_DIR)/eco/checks
HANDOFF_CHECKS_metal/chip := $(BUILD_DIR)/metal/checks

# The metal revision changes only Metal1 to Metal4 and Via1 to Via3 of the late
# change's chip, with every datatype, and takes spares by the change table.
HANDOFF_MASK_REFERENCE_metal/chip := $(BUILD_DIR)/eco/chip/final/ecd_chip.gds
HANDOFF_MASK_ALLOWED_metal/chip := Metal1,Metal2,Metal3,Metal4,Via1,Via2,Via3
HANDOFF_CHANGE_TABLE_metal/chip := $(HANDOFF_RESULTS_metal/chip)/metal_change.csv
HANDOFF_SPARES_SAME_AS_eco/chip := frozen/chip
HANDOFF_SPARES_SAME_AS_metal/chip := eco/chip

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
  $(if $(HANDOFF_MASK_REFERENCE_$(1)),$(HANDOFF_DIR)/$(1)/masks.csv) \
  $(addprefix $(HANDOFF_DIR)/$(1)/reports/,signoff.json signoff.txt own_checks/summary.txt \
    $(if $(filter eco/%,$(1)),eco_changes.rpt eco_nets.rpt eco_nets_summary.txt) \
    $(if $(filter metal/%,$(1)),metal_changes.rpt metal_compare.rpt mask_compare.txt))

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
$(eval $(call chip_views,metal/chip))

# The metal revision's stage writes no parasitics, so its views read an extraction of its
# final database with the router's rules, as the other chips' final stages write theirs.
HANDOFF_METAL_SPEF := $(HANDOFF_RESULTS_metal/chip)/final/ecd_chip.spef
$(HANDOFF_RESULTS_metal/chip)/spef.key: FORCE
	$(call handoff_present,$(HANDOFF_RESULTS_metal/chip)/final.odb $(call handoff_final,metal/chip,def))
	@sha256sum $(FLOW_DIR)/lib/extract.tcl $(FLOW_DIR)/chip/setup.tcl $(HANDOFF_RESULTS_metal/chip)/final.odb \
	    $(call handoff_final,metal/chip,def) > $@.files
	@{ sed 's/ .*//' $@.files; echo "$(PLATFORM_DIR)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "metal/chip parasitics: inputs changed"; fi

$(HANDOFF_METAL_SPEF): $(HANDOFF_RESULTS_metal/chip)/spef.key
	@LEVEL=chip FLOW_DIR=$(FLOW_DIR) BUILD_DIR=$(BUILD_DIR) RESULTS=$(HANDOFF_RESULTS_metal/chip) PLATFORM_DIR=$(PLATFORM_DIR) \
	  NETLIST= SDC_FILE= STAGE_INPUT=$(HANDOFF_RESULTS_metal/chip)/final.odb SPEF_OUT=$@.new \
	  $(PNR) -exit -no_splash -threads $(FLOW_THREADS) $(FLOW_DIR)/lib/extract.tcl > $(HANDOFF_RESULTS_metal/chip)/extract.log 2>&1 \
	  || { rm -f $@.new; grep -E '^\[ERROR|^Error' $(HANDOFF_RESULTS_metal/chip)/extract.log; \
	    echo "metal/chip parasitics: failed, see $(HANDOFF_RESULTS_metal/chip)/extract.log"; exit 1; }
	@mv $@.new $@

$(HANDOFF_RESULTS_metal/chip)/abstract.key: $(HANDOFF_METAL_SPEF)

# pad list of a chip layout, compared with the document's
pad_list = PAD_LEFS="$(LEFS_chip)" PAD_DEF=$(1) PAD_CSV=$(2) PAD_DOC=doc/integration.rst \
  $(OPENROAD) -exit -no_splash scripts/pad_list.tcl

# spare list of a layout, in which every cell must be free or taken by the change table
SPARE_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
spare_list = $(PYTHON) scripts/spare_list.py $(1) --lef $(SPARE_LEF) --out $(2) $(3)
handoff_spare_options = $(if $(HANDOFF_SPARES_SAME_AS_$(1)),--same-as $(HANDOFF_DIR)/$(HANDOFF_SPARES_SAME_AS_$(1))/spares.csv) \
  $(if $(HANDOFF_CHANGE_TABLE_$(1)),--used $(HANDOFF_CHANGE_TABLE_$(1)))

# masks of a revision against those of its start, layer by layer
MASK_LAYER_NAMES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
mask_compare = $(PYTHON) scripts/mask_compare.py $(1) $(2) --allow $(3) --layer-names $(MASK_LAYER_NAMES) \
  --threads $(TOOL_THREADS) --out $(4) $(5)
handoff_masks = $(call mask_compare,$(HANDOFF_MASK_REFERENCE_$(1)),$(call handoff_final,$(1),gds),$(HANDOFF_MASK_ALLOWED_$(1)),$(HANDOFF_DIR)/$(1)/reports/mask_compare.txt,--csv $(HANDOFF_DIR)/$(1)/masks.csv) \
  > $(HANDOFF_LOGS)/$(1)/masks.log 2>&1; status=$$$$?; \
  grep -E '^(FAIL|masks that differ|mask comparison)' $(HANDOFF_LOGS)/$(1)/masks.log | sed 's|^|$(1): |' | tee $(HANDOFF_LOGS)/$(1)/masks.txt; \
  test $$$$status -eq 0

# The metal revision's change list: the spares taken, with their functions, and every net whose pins changed.
handoff_metal_changes = $(PYTHON) scripts/metal_changes.py --change $(HANDOFF_CHANGE_TABLE_$(1)) \
  --nets $(HANDOFF_RESULTS_$(1))/nets.csv --spares $(HANDOFF_DIR)/$(1)/spares.csv \
  --out $(HANDOFF_DIR)/$(1)/reports/metal_changes.rpt | sed 's|^|$(1): |' | tee -a $(HANDOFF_LOGS)/$(1)/reports.txt; \
  test $$$${PIPESTATUS[0]} -eq 0 && cp $(HANDOFF_RESULTS_$(1))/metal_compare.rpt $(HANDOFF_DIR)/$(1)/reports/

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
	$(if $(HANDOFF_MASK_REFERENCE_$(1)),@$(call handoff_masks,$(1)) || { rm -rf $(HANDOFF_DIR)/$(1); exit 1; })
	$$(call handoff_sdc_write,$(HANDOFF_DIR)/$(1),$(HANDOFF_LEVEL_$(1)))
	@( $$(call handoff_sdc_check,$(HANDOFF_DIR)/$(1),$(HANDOFF_LEVEL_$(1)),$(HANDOFF_SIGNOFF_$(1))) ) \
	  > $(HANDOFF_LOGS)/$(1)/sdc.txt; status=$$$$?; cat $(HANDOFF_LOGS)/$(1)/sdc.txt; \
	  test $$$$status -eq 0 || { rm -rf $(HANDOFF_DIR)/$(1); exit 1; }
	@cp $(HANDOFF_LOGS)/$(1)/sdc_*_arrivals.txt $(HANDOFF_DIR)/$(1)/reports/
	$(if $(filter chip,$(HANDOFF_LEVEL_$(1))),@$(call pad_list,$(call handoff_final,$(1),def),$(HANDOFF_DIR)/$(1)/pads.csv) \
	  > $(HANDOFF_LOGS)/$(1)/pads.log 2>&1; status=$$$$?; \
	  grep -E '^(FAIL|pad list|Error)' $(HANDOFF_LOGS)/$(1)/pads.log | sed 's|^|$(1): |' | tee $(HANDOFF_LOGS)/$(1)/pads.txt; \
	  exit $$$$status)
	@$(call spare_list,$(call handoff_final,$(1),def),$(HANDOFF_DIR)/$(1)/spares.csv,$(call handoff_spare_options,$(1))) \
	  2>&1 | sed 's|^|$(1): |' | tee $(HANDOFF_LOGS)/$(1)/spares.txt; \
	  test $$$${PIPESTATUS[0]} -eq 0 || { rm -rf $(HANDOFF_DIR)/$(1); exit 1; }
	$(if $(filter metal/%,$(1)),@{ $(call handoff_metal_changes,$(1)); } || { rm -rf $(HANDOFF_DIR)/$(1); exit 1; })
endef
$(foreach set,$(HANDOFF_SETS),$(eval $(call handoff_set,$(set))))

# the chips' SDC sessions read the partition's Liberty from its folder, the ECO's
# spare list is compared with the frozen chip's and the revision's with the ECO's
handoff-frozen-chip handoff-eco-chip handoff-metal-chip: handoff-frozen-frontend
handoff-eco-chip: handoff-frozen-chip
handoff-metal-chip: handoff-eco-chip

define HANDOFF_README
Hand-off of Nouadhibou-ECD, written by make handoff (flow/handoff.mk).

frozen/frontend  the hardened partition ecd_frontend, as signed off
frozen/chip      the chip ecd_chip, as signed off, with ecd_frontend as a macro
eco/chip         the chip after the late change (residual threshold, NOTCH.THRESHOLD),
                 built as an ECO on frozen/chip
metal/chip       the metal revision of eco/chip, built from its spare cells in Metal1
                 to Metal4 and Via1 to Via3

The late change leaves the frontend untouched. eco/chip and metal/chip place the same
partition and read the views of frozen/frontend, so there is no frontend folder for them.

Each folder holds the GDS, the abstract LEF, Liberty at the fast, typ and slow
corners (each written in a router session of its own), the final netlist, SPEF
of each corner, the SDC of the func and shift modes and a reports folder. The
chip folders also hold pads.csv, the pad list found in the layout by
scripts/pad_list.tcl. Every folder holds spares.csv, the spare cells found in
the layout by scripts/spare_list.py. Each of them is still free in the first three
folders, and the list of eco/chip equals that of frozen/chip. In metal/chip every
spare that the change table names is marked used with its new function, every
other one is still free, and the list equals that of eco/chip but for the used
cells. The revision's stage writes that table (metal_change.csv in its results)
by query on the layout of eco/chip. The integration notes (Hand-off files)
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
every net whose wiring differs from frozen/chip, by cause. metal/chip adds the
revision's change list (metal_changes.rpt: the spares taken with their pins'
nets, and every net whose pins changed), the stage's own comparison of the nets
with eco/chip (metal_compare.rpt) and the mask comparison with the GDS of eco/chip
(mask_compare.txt, scripts/mask_compare.py), whose table is also the folder's
masks.csv. Every layer of both files is compared flattened, and only Metal1 to
Metal4 and Via1 to Via3 may differ, with every datatype.

The platform's extraction rules for the router hold one corner, so the SPEF of
each corner is taken from the sign-off run named below, once the run is seen to
have read the same DEF and passed its parasitics check. The metal revision's
stage writes no parasitics, so the views of metal/chip read an extraction of its
final database made here with the router's rules, as the other chips' final
stages make theirs.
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
	  $(foreach set,$(HANDOFF_SETS),cat $(HANDOFF_LOGS)/$(set)/masks.txt 2>/dev/null;) \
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

# Small chips made on the fly against their reference: a revision below Metal5, with an Activ shape
# over a gate's own that leaves the flat layer as it was, passes, as does the reference against itself;
# a moved Metal5 shape, a Metal5 fill layer that the reference lacks, a renamed TopMetal1 label and a
# missing file must each fail for their own cause. Tiles of 10 um cut the shapes as the chip's tiles do.
MASK_CASE := tests/cases/mask_compare
MASK_TEST := $(HANDOFF_LOGS)/test-mask-compare
MASK_ALLOWED := $(HANDOFF_MASK_ALLOWED_metal/chip)
mask_case = $(call mask_compare,$(MASK_TEST)/reference.gds,$(MASK_TEST)/$(1).gds,$(MASK_ALLOWED),$(MASK_TEST)/$(1).txt,--tile 10 --csv $(MASK_TEST)/$(1).csv) \
  > $(MASK_TEST)/$(1).log 2>&1
.PHONY: test-mask-compare
test-mask-compare:
	@rm -rf $(MASK_TEST) && mkdir -p $(MASK_TEST)
	@$(PYTHON) $(MASK_CASE)/make_cases.py $(foreach case,reference good metal5 metal5_fill label,$(case) $(MASK_TEST)/$(case).gds)
	@cp $(MASK_TEST)/reference.gds $(MASK_TEST)/same.gds
	@for case in good same; do \
	  $(call mask_case,$$case) || { cat $(MASK_TEST)/$$case.log; echo "test-mask-compare: the case $$case failed"; exit 1; }; \
	  echo "$$case: $$(tail -n 1 $(MASK_TEST)/$$case.log)"; \
	done
	@grep -qE '^10/0 +Metal2\.drawing +differs +xor +0\.8000 +1 ' $(MASK_TEST)/good.txt \
	  && grep -qE '^30/22 +Metal3\.filler +differs +xor +4\.0000 +1 ' $(MASK_TEST)/good.txt \
	  && grep -qE '^1/0 +Activ\.drawing +equal +xor ' $(MASK_TEST)/good.txt \
	  && grep -qE '^67/0 +Metal5\.drawing +equal +cells ' $(MASK_TEST)/good.txt \
	  && grep -qx 'masks that differ: Metal2 (10/0), Via1 (19/0), Metal3 (30/22), Metal4 (50/0)' $(MASK_TEST)/good.txt \
	  || { cat $(MASK_TEST)/good.txt; echo "test-mask-compare: the good case's table is wrong"; exit 1; }
	@for case in metal5 metal5_fill label missing; do \
	  case $$case in \
	    metal5) expected='^FAIL masks outside the allowed set differ: Metal5 \(67/0\)$$';; \
	    metal5_fill) expected='^FAIL masks outside the allowed set differ: Metal5 \(67/22\)$$';; \
	    label) expected='^FAIL masks outside the allowed set differ: TopMetal1 \(126/25\)$$';; \
	    missing) expected='^FAIL .*/missing.gds: no such file$$';; \
	  esac; \
	  ! $(call mask_case,$$case) || { echo "test-mask-compare: the case $$case passed"; exit 1; }; \
	  grep -qE "$$expected" $(MASK_TEST)/$$case.log \
	    || { cat $(MASK_TEST)/$$case.log; echo "test-mask-compare: the case $$case failed for another cause"; exit 1; }; \
	  echo "$$case: $$(grep '^FAIL' $(MASK_TEST)/$$case.log | head -n 1)"; \
	done
	@echo "test-mask-compare: passed"

# The change list of the hand-written revision: its own tables pass; a net of the change table that the
# net list lacks, a new net that no pin of the change table reaches and a taken spare left free must each fail.
CHANGES_CASE := tests/cases/metal_changes
CHANGES_TEST := $(HANDOFF_LOGS)/test-metal-changes
metal_changes = $(PYTHON) scripts/metal_changes.py --change $(1) --nets $(2) --spares $(3) --out $(4)
.PHONY: test-metal-changes
test-metal-changes:
	@rm -rf $(CHANGES_TEST) && mkdir -p $(CHANGES_TEST)
	@$(call spare_list,$(SPARE_CASE)/used.def,$(CHANGES_TEST)/spares.csv,--used $(SPARE_CASE)/used_change.csv) > $(CHANGES_TEST)/spares.log \
	  || { cat $(CHANGES_TEST)/spares.log; echo "test-metal-changes: no spare list"; exit 1; }
	@$(call metal_changes,$(SPARE_CASE)/used_change.csv,$(CHANGES_CASE)/nets.csv,$(CHANGES_TEST)/spares.csv,$(CHANGES_TEST)/good.rpt) \
	  > $(CHANGES_TEST)/good.log || { cat $(CHANGES_TEST)/good.log; echo "test-metal-changes: the good case failed"; exit 1; }
	@cat $(CHANGES_TEST)/good.log
	@grep -v '^data_q,' $(CHANGES_CASE)/nets.csv > $(CHANGES_TEST)/net_missing.csv
	@{ cat $(CHANGES_CASE)/nets.csv; echo 'metal_stray,new,0,2,0,0'; } > $(CHANGES_TEST)/net_stray.csv
	@sed 's/,used,data gate$$/,free,/' $(CHANGES_TEST)/spares.csv > $(CHANGES_TEST)/spare_free.csv
	@for case in net_missing net_stray spare_free; do \
	  nets=$(CHANGES_CASE)/nets.csv; spares=$(CHANGES_TEST)/spares.csv; \
	  case $$case in \
	    net_missing) nets=$(CHANGES_TEST)/$$case.csv; expected='^FAIL data_q: in .*, not in ';; \
	    net_stray) nets=$(CHANGES_TEST)/$$case.csv; expected='^FAIL metal_stray: new in .*, driven or loaded by no pin';; \
	    spare_free) spares=$(CHANGES_TEST)/$$case.csv; expected='^FAIL spare_c1_r0_inv_0: in .*, not marked used';; \
	  esac; \
	  ! $(call metal_changes,$(SPARE_CASE)/used_change.csv,$$nets,$$spares,$(CHANGES_TEST)/$$case.rpt) > $(CHANGES_TEST)/$$case.log \
	    || { echo "test-metal-changes: the case $$case passed"; exit 1; }; \
	  grep -q "$$expected" $(CHANGES_TEST)/$$case.log \
	    || { cat $(CHANGES_TEST)/$$case.log; echo "test-metal-changes: the case $$case failed for another cause"; exit 1; }; \
	  test ! -e $(CHANGES_TEST)/$$case.rpt || { echo "test-metal-changes: the case $$case wrote a list"; exit 1; }; \
	  echo "$$case: $$(head -n 1 $(CHANGES_TEST)/$$case.log)"; \
	done
	@echo "test-metal-changes: passed"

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
	@$(call spare_case,$(SPARE_CASE)/used.def,used,--used $(SPARE_CASE)/used_change.csv --same-as $(SPARE_TEST)/good.csv) \
	  || { cat $(SPARE_TEST)/used.log; echo "test-spare-list: the used case failed"; exit 1; }
	@cat $(SPARE_TEST)/used.log
	@grep -qx 'spare_c1_r0,spare_c1_r0_nand2,sg13g2_nand2_1,111.840,13.860,FS,nand2,used,data gate' $(SPARE_TEST)/used.csv \
	  && grep -qx 'spare_c1_r0,spare_c1_r0_tie_0,sg13g2_tielo,113.760,13.860,FS,tie_0,free,' $(SPARE_TEST)/used.csv \
	  && test $$(grep -c ',used,' $(SPARE_TEST)/used.csv) -eq 3 \
	  || { cat $(SPARE_TEST)/used.csv; echo "test-spare-list: the used case is marked wrongly"; exit 1; }
	@grep -v '^spare_c1_r0_inv_0,' $(SPARE_CASE)/used_change.csv > $(SPARE_TEST)/used_unlisted_change.csv
	@sed 's/^\(spare_c1_r0_nand2,data gate,B\),rst_n$$/\1,scan_en/' $(SPARE_CASE)/used_change.csv > $(SPARE_TEST)/used_wrong_net_change.csv
	@grep -v '^spare_c1_r0_nand2,data gate,B,' $(SPARE_CASE)/used_change.csv > $(SPARE_TEST)/used_open_input_change.csv
	@for case in used_unlisted used_wrong_net used_open_input; do \
	  case $$case in \
	    used_unlisted) expected='^FAIL spare_c1_r0_inv_0 (gate): not free, input A on metal_gate_n';; \
	    used_wrong_net) expected='^FAIL spare_c1_r0_nand2/B: on rst_n in the layout, scan_en in ';; \
	    used_open_input) expected='^FAIL spare_c1_r0_nand2 (gate): used, but input B on rst_n, not on a tie net';; \
	  esac; \
	  ! $(call spare_case,$(SPARE_CASE)/used.def,$$case,--used $(SPARE_TEST)/$${case}_change.csv) \
	    || { echo "test-spare-list: the case $$case passed"; exit 1; }; \
	  grep -q "$$expected" $(SPARE_TEST)/$$case.log \
	    || { cat $(SPARE_TEST)/$$case.log; echo "test-spare-list: the case $$case failed for another cause"; exit 1; }; \
	  echo "$$case: $$(head -n 1 $(SPARE_TEST)/$$case.log)"; \
	done
	@echo "test-spare-list: passed"
