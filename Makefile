SHELL := /bin/bash
BUILD_DIR ?= build
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
VERILATOR ?= verilator

include tools/tools.mk
include flow/flow.mk
include flow/check_floorplan.mk
include scripts/checks.mk
include tools/own_checks.mk
include eco/eco.mk
include metal/metal.mk
include metal/compare.mk
include flow/handoff.mk
include flow/handoff_sdc.mk
include flow/base_compare.mk
include scripts/power.mk

LEVELS := frontend chip
UNIT_BENCHES := ecd_angle_tracker_tb ecd_notch_tb ecd_clock_reset_tb ecd_adc_capture_tb

.PHONY: help ci lock function unit unit-sim synth place early equiv floorplan-check pictures clean signoff

help:
	@echo "make ci          what CI runs: function checks, unit benches, synthesis, placement,"
	@echo "                 equivalence, early sign-off and the floorplan checks"
	@echo "make function    sign-off's lock, design, bench, coverage and mutant checks of both levels"
	@echo "make unit        the unit benches in Verilator (unit-sim: in the simulator named in tools/)"
	@echo "make place       both levels through detailed placement"
	@echo "make early       sign-off's early checks of both placed levels"
	@echo "make pictures    layout pictures of the placed levels"
	@echo "make handoff     GDS, LEF, Liberty, netlist, SPEF, SDC and pad list of the frozen levels and"
	@echo "                 of the late change's chip in build/handoff (after make signoff)"
	@echo "make own-checks  the project's own sign-off scripts (flat timing, clock tree, utilization,"
	@echo "                 scan shift, four-state run, encoder latency, electromigration, wide-line"
	@echo "                 spacing on TopMetal2)"

# sign-off of the sources: design description, bench and mutants
lock:
	$(SIGNOFF) lock

function: $(addprefix function-,$(LEVELS))

function-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/ci/$*-function

# unit benches, built and run one at a time; a run passes only on a last line of BENCH PASS
unit: $(addprefix unit-,$(UNIT_BENCHES))

unit-%:
	@mkdir -p $(BUILD_DIR)/unit/$*
	@$(VERILATOR) --binary --timing -j $(TOOL_THREADS) -f tb/unit/$*.f --top-module $* \
	  -Mdir $(BUILD_DIR)/unit/$*/verilator -o sim > $(BUILD_DIR)/unit/$*/build.log 2>&1 \
	  || { tail -n 20 $(BUILD_DIR)/unit/$*/build.log; exit 1; }
	@$(BUILD_DIR)/unit/$*/verilator/sim > $(BUILD_DIR)/unit/$*/run.log 2>&1; \
	  status=$$?; grep -E 'FIGURE|BENCH' $(BUILD_DIR)/unit/$*/run.log; \
	  test $$status -eq 0 && test "$$(grep -v '^- ' $(BUILD_DIR)/unit/$*/run.log | grep -v '^$$' | tail -n 1)" = "BENCH PASS"

unit-sim: $(addprefix unit-sim-,$(UNIT_BENCHES))

unit-sim-%:
	@$(MAKE) --no-print-directory sim-$* SIM_LIST=tb/unit/$*.f > $(BUILD_DIR)/unit/$*/sim.log 2>&1; \
	  status=$$?; grep -E 'FIGURE|BENCH' $(BUILD_DIR)/unit/$*/sim.log; \
	  test $$status -eq 0 && test "$$(grep -v '^$$' $(BUILD_DIR)/unit/$*/sim.log | tail -n 1)" = "BENCH PASS"

# layout through detailed placement, with the flow's own checks
synth: synth-frontend synth-chip

place: $(foreach level,$(LEVELS),$(BUILD_DIR)/$(level)/place.odb)

floorplan-check: flow-check

pictures: flow-pictures

# sign-off's constraint and tap checks on the placed levels
early: $(addprefix early-,$(LEVELS))

early-%: $(BUILD_DIR)/%/place.odb
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) --early $(BUILD_DIR)/$*/place.def --out $(BUILD_DIR)/ci/$*-early

equiv: $(addprefix equiv-,$(LEVELS))

ci:
	@bash scripts/ci.sh

# Everything from a clean checkout: both levels, the late change's ECO and its
# metal revision to GDS, the whole sign-off of each and the own checks of the
# three chips. The printed
# report of each configuration is kept beside its run folder for the hand-off.
# SIGNOFF_OPTIONS passes options to every configuration: "--record" for a
# closure run that renews runs/signoff.csv, "--release" for a release run that
# compares with it. Sign-off takes the two only in runs of their own.
SIGNOFF_OPTIONS ?=
SIGNOFF_CONFIGURATIONS := frontend chip eco metal
SIGNOFF_TIMES := $(BUILD_DIR)/signoff/times.txt
signoff:
	@mkdir -p $(BUILD_DIR)/signoff
	@echo "# stage seconds, make signoff $(SIGNOFF_OPTIONS)" > $(SIGNOFF_TIMES)
	@start=$$(date +%s); $(MAKE) flow && echo "flow $$(( $$(date +%s) - start ))" >> $(SIGNOFF_TIMES)
	@start=$$(date +%s); $(MAKE) eco-layout eco-gds && echo "eco $$(( $$(date +%s) - start ))" >> $(SIGNOFF_TIMES)
	@start=$$(date +%s); $(MAKE) metal-synth metal-layout metal-gds metal-picture && echo "metal $$(( $$(date +%s) - start ))" >> $(SIGNOFF_TIMES)
	@status=0; \
	for config in $(SIGNOFF_CONFIGURATIONS); do \
	  start=$$(date +%s); \
	  $(SIGNOFF) run signoff/$$config.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS) 2>&1 | tee $(BUILD_DIR)/signoff/$$config.txt; \
	  test $${PIPESTATUS[0]} -eq 0 || status=1; \
	  echo "signoff-$$config $$(( $$(date +%s) - start ))" >> $(SIGNOFF_TIMES); \
	done; \
	for checks in own-checks eco-own-checks metal-own-checks; do \
	  start=$$(date +%s); \
	  $(MAKE) $$checks || status=1; \
	  echo "$$checks $$(( $$(date +%s) - start ))" >> $(SIGNOFF_TIMES); \
	done; \
	cat $(SIGNOFF_TIMES); \
	exit $$status

clean:
	rm -rf $(BUILD_DIR)/*
