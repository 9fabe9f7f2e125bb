BUILD_DIR ?= build
PYTHON ?= python3
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
POWER_DIR ?= $(BUILD_DIR)/power
POWER_SIGNOFF ?= $(BUILD_DIR)/signoff
POWER_RUNS ?= frontend chip eco metal
POWER_LEFS ?= $(addprefix $(PLATFORM_DIR)/lef/,sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef \
  RM_IHPSG13_1P_512x64_c2_bm_bist.lef) $(BUILD_DIR)/frontend/abstract/ecd_frontend.lef

.PHONY: power-breakdown test-power-breakdown
power-breakdown: $(addprefix power-breakdown-,$(POWER_RUNS))

# sign-off's power of a run by group of instances, as text, CSV and a table for the run records;
# the chips count the partition with its own run
power-breakdown-%:
	@mkdir -p $(POWER_DIR)
	@$(PYTHON) scripts/power_breakdown.py --power $(POWER_SIGNOFF)/$*/power --def $(POWER_SIGNOFF)/$*/layout/final.def \
	  --lef $(POWER_LEFS) --report $(POWER_SIGNOFF)/$*/report.json \
	  $(if $(filter frontend,$*),--level frontend,--level chip --partition-report $(POWER_SIGNOFF)/frontend/report.json) \
	  --csv $(POWER_DIR)/$*.csv --rst $(POWER_DIR)/$*.rst > $(POWER_DIR)/$*.txt; \
	status=$$?; cat $(POWER_DIR)/$*.txt; exit $$status

# The hand-written chip passes with its groups as written; a table without total_w, an unknown
# cell, a tree cell whose clock net has no driver, a power_mw that the groups do not reach and a
# clocks.log cut short must each fail for their own cause and write no table.
POWER_CASE := tests/cases/power_breakdown
POWER_TEST := $(BUILD_DIR)/power/test-power-breakdown
power_case = $(PYTHON) scripts/power_breakdown.py --power $(1) --def $(2) --lef $(POWER_CASE)/cells.lef --report $(3) \
  --level chip --partition-report $(POWER_CASE)/frontend_report.json --csv $(POWER_TEST)/$(4).csv \
  --rst $(POWER_TEST)/$(4).rst > $(POWER_TEST)/$(4).log 2>&1
test-power-breakdown:
	@rm -rf $(POWER_TEST) && mkdir -p $(addprefix $(POWER_TEST)/,no_total unknown unfinished)
	@$(call power_case,$(POWER_CASE),$(POWER_CASE)/layout.def,$(POWER_CASE)/report.json,good) \
	  || { cat $(POWER_TEST)/good.log; echo "test-power-breakdown: the good case failed"; exit 1; }
	@grep -qE '^partition \(own run\) +1 +4\.0000 ' $(POWER_TEST)/good.log \
	  && grep -qE '^clock tree: taps and branches +3 +0\.3500 ' $(POWER_TEST)/good.log \
	  && grep -qE '^clock tree: west, above gates +1 +0\.2000 ' $(POWER_TEST)/good.log \
	  && grep -qE '^clock tree: west, below gates +1 +0\.0200 ' $(POWER_TEST)/good.log \
	  && grep -qE '^clock tree from u_pad_adc_dclk, above gates +1 +0\.0600 ' $(POWER_TEST)/good.log \
	  && grep -qE '^clock tree from u_smp_clock_mux, above gates +1 +0\.0400 ' $(POWER_TEST)/good.log \
	  && grep -qE '^registers +5 +0\.5000 ' $(POWER_TEST)/good.log \
	  && grep -qE '^clock +0\.8250 +0\.8250 ' $(POWER_TEST)/good.log \
	  && grep -qE '^total +37 +6\.8630 +100\.00%$$' $(POWER_TEST)/good.log \
	  && grep -qx 'spare gates,3,0.000000,0.000000' $(POWER_TEST)/good.csv \
	  && grep -qx '   \* - late-change logic' $(POWER_TEST)/good.rst \
	  || { cat $(POWER_TEST)/good.log; echo "test-power-breakdown: the good case's table is wrong"; exit 1; }
	@echo "good: $$(tail -n 1 $(POWER_TEST)/good.log)"
	@cut -f 1-5 $(POWER_CASE)/instances.tsv > $(POWER_TEST)/no_total/instances.tsv
	@sed '/^_101_\t/s/sg13g2_nand2_1/sg13g2_nand9_1/' $(POWER_CASE)/instances.tsv > $(POWER_TEST)/unknown/instances.tsv
	@cp $(POWER_CASE)/clocks.log $(POWER_TEST)/no_total/ && cp $(POWER_CASE)/clocks.log $(POWER_TEST)/unknown/
	@grep -v '^SCRIPT FINISHED$$' $(POWER_CASE)/clocks.log > $(POWER_TEST)/unfinished/clocks.log
	@cp $(POWER_CASE)/instances.tsv $(POWER_TEST)/unfinished/
	@sed 's/ ( clockgate\$$_0 GCLK )//' $(POWER_CASE)/layout.def > $(POWER_TEST)/no_driver.def
	@sed 's/"power_mw": {"value": [0-9.]*/"power_mw": {"value": 6.9/' $(POWER_CASE)/report.json > $(POWER_TEST)/short.json
	@for case in no_total unknown no_driver short unfinished; do \
	  power=$(POWER_CASE); layout=$(POWER_CASE)/layout.def; report=$(POWER_CASE)/report.json; \
	  case $$case in \
	    no_total) power=$(POWER_TEST)/$$case; expected='^FAIL .*/instances.tsv: no column total_w in the header$$';; \
	    unknown) power=$(POWER_TEST)/$$case; expected='^FAIL _101_: unknown cell sg13g2_nand9_1$$';; \
	    no_driver) layout=$(POWER_TEST)/$$case.def; \
	      expected='^FAIL clkbuf_leaf_0__20_: no clock region, net _20_ above it has no driver$$';; \
	    short) report=$(POWER_TEST)/$$case.json; \
	      expected="^FAIL the groups sum to 6\.863000404 mW .*, sign-off's power_mw is 6\.900000000 mW$$";; \
	    unfinished) power=$(POWER_TEST)/$$case; expected='^FAIL .*/clocks.log: no SCRIPT FINISHED line';; \
	  esac; \
	  ! $(call power_case,$$power,$$layout,$$report,$$case) || { echo "test-power-breakdown: the case $$case passed"; exit 1; }; \
	  grep -qE "$$expected" $(POWER_TEST)/$$case.log \
	    || { cat $(POWER_TEST)/$$case.log; echo "test-power-breakdown: the case $$case failed for another cause"; exit 1; }; \
	  test ! -e $(POWER_TEST)/$$case.csv -a ! -e $(POWER_TEST)/$$case.rst \
	    || { echo "test-power-breakdown: the case $$case wrote a table"; exit 1; }; \
	  echo "$$case: $$(head -n 1 $(POWER_TEST)/$$case.log)"; \
	done
	@echo "test-power-breakdown: passed"
