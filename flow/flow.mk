# PNR, the place-and-route program, comes from tools/tools.mk.

FLOW_DIR ?= flow
BUILD_DIR ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
OPENROAD ?= openroad
FLOW_THREADS ?= 4
PLACE_SEED ?= 1

NETLIST_frontend ?= $(BUILD_DIR)/frontend/synth/netlist.v
NETLIST_chip ?= $(BUILD_DIR)/chip/synth/netlist.v
SDC_frontend ?= constraints/frontend_flow.sdc
SDC_chip ?= constraints/chip_flow.sdc

FLOW_LEVELS := frontend chip
FLOW_STAGES := floorplan place cts route final
FLOW_COMMON := $(addprefix $(FLOW_DIR)/lib/,read.tcl save.tcl)
FLOW_SCRIPTS_floorplan := $(addprefix $(FLOW_DIR)/lib/,floorplan.tcl tracks.tcl scan_objects.tcl scan_swap.tcl)
FLOW_SCRIPTS_place := $(addprefix $(FLOW_DIR)/lib/,place.tcl spares.tcl scan_objects.tcl scan_stitch.tcl reset_tree.tcl)
FLOW_SCRIPTS_cts := $(addprefix $(FLOW_DIR)/lib/,cts.tcl clock_branches.tcl gate_merge.tcl)
FLOW_SCRIPTS_route := $(addprefix $(FLOW_DIR)/lib/,route.tcl partition_diodes.tcl pin_diodes.tcl)
FLOW_SCRIPTS_final := $(addprefix $(FLOW_DIR)/lib/,final.tcl report.tcl clock_report.tcl clock_branches.tcl)
FLOW_LEVEL_floorplan := floorplan.tcl
FLOW_LEVEL_cts := clock.tcl regions.tcl
FLOW_LEVEL_final := regions.tcl
FLOW_PREVIOUS_place := floorplan
FLOW_PREVIOUS_cts := place
FLOW_PREVIOUS_route := cts
FLOW_PREVIOUS_final := route
FLOW_TREE_BUILT_route := 1
FLOW_TREE_BUILT_final := 1

SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_VIEWS := $(addprefix $(BUILD_DIR)/flow/views/$(SRAM)_,slow_1p08V_125C.lib fast_1p32V_m55C.lib)
FRONTEND_VIEWS := $(addprefix $(BUILD_DIR)/frontend/abstract/ecd_frontend,.lef _slow.lib _typ.lib _fast.lib)
FRONTEND_CLOCK := $(BUILD_DIR)/frontend/final/clock.tcl
FLOW_EXTRA_chip := $(SRAM_VIEWS) $(FRONTEND_VIEWS) $(FRONTEND_CLOCK)
FLOW_EXTRA_chip_floorplan := $(BUILD_DIR)/frontend/figures.tcl

.PHONY: flow flow-place flow-cts flow-route flow-pictures flow-check flow-clean
flow: flow-gds flow-pictures flow-check
flow-place flow-cts flow-route: flow-%: $(BUILD_DIR)/frontend/%.odb $(BUILD_DIR)/chip/%.odb
flow-pictures: $(foreach level,$(FLOW_LEVELS),$(BUILD_DIR)/$(level)/place.png $(BUILD_DIR)/$(level)/final.png)
flow-check: $(foreach level,$(FLOW_LEVELS),$(BUILD_DIR)/$(level)/place.checks.rpt $(BUILD_DIR)/$(level)/check_floorplan.rpt)

flow-clean:
	rm -rf $(BUILD_DIR)/flow/views $(BUILD_DIR)/frontend/abstract $(BUILD_DIR)/frontend/final $(BUILD_DIR)/chip/final
	rm -f $(foreach level,$(FLOW_LEVELS),$(addprefix $(BUILD_DIR)/$(level)/,*.odb *.def *.key* *.log *.rpt *.png figures.tcl times.txt))

FORCE:

# A stage reruns when the hash of its inputs changes: scripts, netlist, SDC, the
# previous stage's DEF, its own part of setup.tcl (the lines above the first stage
# heading and those under its own) and the settings given to make. File dates
# count for nothing.
define flow_stage
$(BUILD_DIR)/$(1)/$(2).key: FORCE | $(if $(FLOW_PREVIOUS_$(2)),$(BUILD_DIR)/$(1)/$(FLOW_PREVIOUS_$(2)).odb,$(NETLIST_$(1))) \
    $(FLOW_EXTRA_$(1)) $(FLOW_EXTRA_$(1)_$(2))
	@mkdir -p $$(@D)
	@awk -v stage=$(2) '/^# (floorplan|scan|place|cts|route|final)$$$$/ { section = $$$$2 } \
	  section == "" || section == stage || (section == "scan" && stage ~ /floorplan|place/)' \
	  $(FLOW_DIR)/$(1)/setup.tcl > $$@.settings
	@sha256sum $(FLOW_COMMON) $(FLOW_SCRIPTS_$(2)) $$@.settings \
	    $(addprefix $(FLOW_DIR)/$(1)/,$(FLOW_LEVEL_$(2))) $(SDC_$(1)) \
	    $(if $(FLOW_PREVIOUS_$(2)),$(BUILD_DIR)/$(1)/$(FLOW_PREVIOUS_$(2)).def,$(NETLIST_$(1))) \
	    $(FLOW_EXTRA_$(1)) $(FLOW_EXTRA_$(1)_$(2)) > $$@.files
	@{ sed 's/ .*//' $$@.files; echo "$(PLATFORM_DIR) $(PLACE_SEED)"; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1) $(2): inputs changed"; fi

$(BUILD_DIR)/$(1)/$(2).odb: $(BUILD_DIR)/$(1)/$(2).key
	@echo "$(1) $(2): running"
	@start=$$$$(date +%s); \
	LEVEL=$(1) STAGE=$(2) FLOW_DIR=$(FLOW_DIR) BUILD_DIR=$(BUILD_DIR) RESULTS=$(BUILD_DIR)/$(1) \
	PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(NETLIST_$(1)) SDC_FILE=$(SDC_$(1)) PLACE_SEED=$(PLACE_SEED) \
	STAGE_INPUT=$(if $(FLOW_PREVIOUS_$(2)),$(BUILD_DIR)/$(1)/$(FLOW_PREVIOUS_$(2)).odb) \
	CLOCK_TREE_BUILT=$(or $(FLOW_TREE_BUILT_$(2)),0) \
	$(PNR) -exit -no_splash -threads $(FLOW_THREADS) $(FLOW_DIR)/lib/$(2).tcl > $(BUILD_DIR)/$(1)/$(2).log 2>&1 \
	  || { rm -f $$@; echo "$(1) $(2): failed, see $(BUILD_DIR)/$(1)/$(2).log"; exit 1; }; \
	echo "$(1) $(2) $$$$(( $$$$(date +%s) - start )) s" | tee -a $(BUILD_DIR)/$(1)/times.txt

# constraints, macros and supplies of the stage, in a session of their own
$(BUILD_DIR)/$(1)/$(2).checks.rpt: $(BUILD_DIR)/$(1)/$(2).odb $(FLOW_DIR)/lib/checks.tcl
	@LEVEL=$(1) STAGE=$(2) FLOW_DIR=$(FLOW_DIR) BUILD_DIR=$(BUILD_DIR) RESULTS=$(BUILD_DIR)/$(1) \
	PLATFORM_DIR=$(PLATFORM_DIR) NETLIST= SDC_FILE=$(SDC_$(1)) STAGE_INPUT=$(BUILD_DIR)/$(1)/$(2).odb \
	CLOCK_TREE_BUILT=$(or $(FLOW_TREE_BUILT_$(2)),$(if $(filter cts,$(2)),1,0)) \
	$(PNR) -exit -no_splash -threads $(FLOW_THREADS) $(FLOW_DIR)/lib/checks.tcl > $(BUILD_DIR)/$(1)/$(2).checks.log 2>&1 \
	  || { grep -h '^FAIL\|^  ' $$@ 2>/dev/null; tail -n 3 $(BUILD_DIR)/$(1)/$(2).checks.log; rm -f $$@; exit 1; }
	@echo "$(1) $(2): checks passed"
endef
$(foreach level,$(FLOW_LEVELS),$(foreach stage,$(FLOW_STAGES),$(eval $(call flow_stage,$(level),$(stage)))))

# frontend views for the chip from the routed block, one corner a session
$(BUILD_DIR)/frontend/abstract.key: FORCE | $(BUILD_DIR)/frontend/final.odb
	@mkdir -p $(@D)
	@sha256sum $(FLOW_DIR)/lib/abstract.tcl $(FLOW_COMMON) $(FLOW_DIR)/frontend/setup.tcl $(SDC_frontend) \
	    $(BUILD_DIR)/frontend/final/ecd_frontend.def > $@.files
	@{ sed 's/ .*//' $@.files; echo "$(PLATFORM_DIR)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "frontend abstract: inputs changed"; fi

$(FRONTEND_VIEWS) &: $(BUILD_DIR)/frontend/abstract.key
	@mkdir -p $(BUILD_DIR)/frontend/abstract
	@for corner in fast typ slow; do \
	  LEVEL=frontend STAGE=abstract VIEW_CORNER=$$corner FLOW_DIR=$(FLOW_DIR) BUILD_DIR=$(BUILD_DIR) \
	  RESULTS=$(BUILD_DIR)/frontend PLATFORM_DIR=$(PLATFORM_DIR) NETLIST= SDC_FILE=$(SDC_frontend) \
	  STAGE_INPUT=$(BUILD_DIR)/frontend/final.odb CLOCK_TREE_BUILT=1 \
	  $(PNR) -exit -no_splash -threads $(FLOW_THREADS) $(FLOW_DIR)/lib/abstract.tcl \
	    > $(BUILD_DIR)/frontend/abstract_$$corner.log 2>&1 \
	    || { echo "frontend abstract: failed, see $(BUILD_DIR)/frontend/abstract_$$corner.log"; exit 1; }; \
	done

$(FRONTEND_CLOCK): $(BUILD_DIR)/frontend/final.odb
	@test -f $@

# GDS: drawn views of the cells, pads, SRAM and partition under the routed
# DEF; the chip adds metal fill and the seal ring
KLAYOUT ?= klayout
KIT_SCRIPTS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
LEFS_frontend := $(addprefix $(PLATFORM_DIR)/lef/,sg13g2_tech.lef sg13g2_stdcell.lef)
LEFS_chip := $(addprefix $(PLATFORM_DIR)/lef/,sg13g2_tech.lef sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef \
  $(SRAM).lef) $(abspath $(BUILD_DIR)/frontend/abstract/ecd_frontend.lef)
GDS_frontend := $(addprefix $(PLATFORM_DIR)/gds/,sg13g2_stdcell.gds)
GDS_chip := $(addprefix $(PLATFORM_DIR)/gds/,sg13g2_stdcell.gds sg13g2_io.gds bondpad_70x70.gds $(SRAM).gds) \
  $(BUILD_DIR)/frontend/final/ecd_frontend.gds

.PHONY: flow-final flow-gds
flow-final: $(BUILD_DIR)/frontend/final.odb $(BUILD_DIR)/chip/final.odb
flow-gds: $(BUILD_DIR)/frontend/final/ecd_frontend.gds $(BUILD_DIR)/chip/final/ecd_chip.gds

# a level can name in GDS_PREREQUISITES_level the part of its GDS views that make may rebuild
define flow_stream
$(BUILD_DIR)/$(1)/final/$(2).stream.gds: $(BUILD_DIR)/$(1)/final.odb $(FLOW_DIR)/lib/stream.py \
    $(if $(filter undefined,$(origin GDS_PREREQUISITES_$(1))),$(GDS_$(1)),$(GDS_PREREQUISITES_$(1)))
	@$(KLAYOUT) -zz -r $(FLOW_DIR)/lib/stream.py -rd def=$(BUILD_DIR)/$(1)/final/$(2).def \
	  -rd lefs="$(LEFS_$(1))" -rd gds="$(GDS_$(1))" -rd tech=$(PLATFORM_DIR)/sg13g2.lyt \
	  -rd map=$(PLATFORM_DIR)/sg13g2.map -rd out=$$@ > $(BUILD_DIR)/$(1)/stream.log 2>&1 \
	  || { tail -n 3 $(BUILD_DIR)/$(1)/stream.log; rm -f $$@; exit 1; }
endef
$(eval $(call flow_stream,frontend,ecd_frontend))
$(eval $(call flow_stream,chip,ecd_chip))

$(BUILD_DIR)/frontend/final/ecd_frontend.gds: $(BUILD_DIR)/frontend/final/ecd_frontend.stream.gds
	cp $< $@

# metal fill and seal ring of a chip level, the frozen one or its ECO
define flow_seal
$(BUILD_DIR)/$(1)/final/ecd_chip.fill.gds: $(BUILD_DIR)/$(1)/final/ecd_chip.stream.gds $(FLOW_DIR)/lib/fill.py
	@$(KLAYOUT) -zz -r $(FLOW_DIR)/lib/fill.py -rd input=$$< -rd out=$$@ -rd seal_ring=70 \
	  > $(BUILD_DIR)/$(1)/fill.log 2>&1 || { tail -n 3 $(BUILD_DIR)/$(1)/fill.log; rm -f $$@; exit 1; }

$(BUILD_DIR)/$(1)/final/ecd_chip.gds: $(BUILD_DIR)/$(1)/final/ecd_chip.fill.gds
	@size=$$$$(awk '/^DIEAREA/ { print $$$$7 / 1000.0 }' $(BUILD_DIR)/$(1)/final/ecd_chip.def); \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
	$(KLAYOUT) -n sg13g2 -zz -r $(KIT_SCRIPTS)/sealring.py -rd input=$$< -rd output=$$@ \
	  -rd width=$$$$size -rd height=$$$$size > $(BUILD_DIR)/$(1)/sealring.log 2>&1 \
	  || { tail -n 3 $(BUILD_DIR)/$(1)/sealring.log; rm -f $$@; exit 1; }
endef
$(eval $(call flow_seal,chip))

$(BUILD_DIR)/frontend/figures.tcl: $(BUILD_DIR)/frontend/floorplan.odb
	@test -f $@

# The SRAM's Liberty gives its output load limit as 6.4e-14 under a unit of 1 pF,
# which no wire meets; the run-time copy reads it as 0.064 pF.
$(BUILD_DIR)/flow/views/$(SRAM)_%.lib: $(PLATFORM_DIR)/lib/$(SRAM)_%.lib
	@mkdir -p $(@D)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : "0.064"/' $< > $@
	grep -q 'max_capacitance  : "0.064"' $@ || { rm -f $@; exit 1; }

# pictures and floorplan checks read the DEF in a plain OpenROAD session
picture_resolution_frontend_place := 1.5
picture_resolution_frontend_final := 3.0
picture_resolution_chip_place := 3.0
picture_resolution_chip_final := 4.0
picture_def = $(if $(filter %/final,$(1)),$(BUILD_DIR)/$(1)/$(if $(filter chip/%,$(1)),ecd_chip,ecd_frontend).def,$(BUILD_DIR)/$(1).def)
$(BUILD_DIR)/%.png: $(BUILD_DIR)/%.odb $(FLOW_DIR)/lib/picture.tcl
	@LEVEL=$(*D) FLOW_DIR=$(FLOW_DIR) BUILD_DIR=$(BUILD_DIR) PLATFORM_DIR=$(PLATFORM_DIR) NETLIST= SDC_FILE= \
	DEF_FILE=$(call picture_def,$*) IMAGE=$@ IMAGE_RESOLUTION=$(picture_resolution_$(subst /,_,$*)) \
	IMAGE_WIRES=$(if $(filter %/final,$*),1,0) \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash $(FLOW_DIR)/lib/picture.tcl \
	  > $(BUILD_DIR)/$*.picture.log 2>&1 || { tail -n 3 $(BUILD_DIR)/$*.picture.log; exit 1; }

$(BUILD_DIR)/chip/check_floorplan.rpt: $(BUILD_DIR)/frontend/check_floorplan.rpt

$(BUILD_DIR)/%/check_floorplan.rpt: $(BUILD_DIR)/%/place.odb scripts/check_floorplan.tcl
	@LEVEL=$* FLOW_DIR=$(FLOW_DIR) BUILD_DIR=$(BUILD_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	CHECK_DEF=$(BUILD_DIR)/$*/place.def CHECK_REPORT=$@.new FRONTEND_REPORT=$(BUILD_DIR)/frontend/check_floorplan.rpt \
	  $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl > $(BUILD_DIR)/$*/check_floorplan.log 2>&1 \
	  || { grep -h '^FAIL' $@.new; tail -n 2 $(BUILD_DIR)/$*/check_floorplan.log; exit 1; }
	@mv $@.new $@
	@echo "$*: floorplan checks passed"

include $(FLOW_DIR)/eco.mk
include $(FLOW_DIR)/metal.mk

# The flow's power estimate of a stage at the typical corner, with the workload's toggle rates of an
# earlier sign-off run (POWER_ACTIVITY), on estimated wires or, for the final stage, extracted ones.
POWER_LEVEL ?= frontend
POWER_STAGE ?= cts
POWER_ACTIVITY ?= $(BUILD_DIR)/signoff/$(POWER_LEVEL)/activity/activity.tcl
.PHONY: power-estimate
power-estimate:
	@test -f $(POWER_ACTIVITY) || { echo "power estimate: no activity at $(POWER_ACTIVITY)"; exit 1; }
	@LEVEL=$(POWER_LEVEL) STAGE=$(POWER_STAGE) FLOW_DIR=$(FLOW_DIR) BUILD_DIR=$(BUILD_DIR) RESULTS=$(BUILD_DIR)/$(POWER_LEVEL) \
	PLATFORM_DIR=$(PLATFORM_DIR) NETLIST= SDC_FILE=$(SDC_$(POWER_LEVEL)) STAGE_INPUT=$(BUILD_DIR)/$(POWER_LEVEL)/$(POWER_STAGE).odb \
	CLOCK_TREE_BUILT=1 POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_TABLE=$(BUILD_DIR)/$(POWER_LEVEL)/$(POWER_STAGE).power.tsv \
	POWER_SPEF=$(if $(filter final,$(POWER_STAGE)),$(BUILD_DIR)/$(POWER_LEVEL)/final/ecd_$(POWER_LEVEL).spef) \
	  $(PNR) -exit -no_splash -threads $(FLOW_THREADS) $(FLOW_DIR)/lib/power.tcl > $(BUILD_DIR)/$(POWER_LEVEL)/$(POWER_STAGE).power.log 2>&1 \
	  || { tail -n 5 $(BUILD_DIR)/$(POWER_LEVEL)/$(POWER_STAGE).power.log; exit 1; }
	@grep '^power estimate' $(BUILD_DIR)/$(POWER_LEVEL)/$(POWER_STAGE).power.log
