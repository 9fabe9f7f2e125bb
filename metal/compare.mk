# workload of the late change's chip and of the metal revision, on one bench, compared by the digest of the output pins

METAL_COMPARE_DIR := $(METAL_DIR)/compare
METAL_COMPARE_MAKEFILE := $(lastword $(MAKEFILE_LIST))
METAL_COMPARE_RTL ?= $(METAL_SRC)/rtl
METAL_COMPARE_BENCH = $(METAL_SRC)/model/ecd_model_pkg.sv $(METAL_SRC)/tb/ecd_chip_tb.sv

.PHONY: metal-workload-compare

# Both chips run the metal revision's bench and model, so the stimulus is the same and only the RTL differs. The
# bench never writes THRESHOLD or IRQ_ENABLE[7] in the workload, where the two chips must agree bit for bit.
metal-workload-compare: $(METAL_COMPARE_DIR)/eco/digest.txt $(METAL_COMPARE_DIR)/metal/digest.txt
	@for side in eco metal; do \
	  test "$$(grep -cE '^DIGEST output_pins [0-9a-f]{16} ' $(METAL_COMPARE_DIR)/$$side/digest.txt)" = 1 \
	    || { echo "metal workload compare: no digest line from the $$side run"; exit 1; }; \
	done
	@if cmp -s $(METAL_COMPARE_DIR)/eco/digest.txt $(METAL_COMPARE_DIR)/metal/digest.txt; then \
	  echo "metal workload compare: equal, $$(cat $(METAL_COMPARE_DIR)/metal/digest.txt)"; \
	else \
	  echo "metal workload compare: the digests differ"; \
	  echo "  late change:     $$(cat $(METAL_COMPARE_DIR)/eco/digest.txt)"; \
	  echo "  metal revision:  $$(cat $(METAL_COMPARE_DIR)/metal/digest.txt)"; \
	  exit 1; \
	fi

# one workload run in the simulator, through the sim-BENCH rule; the digest file is written only after a passing run
# $(1): eco or metal, $(2): RTL folder
define metal_compare_run
@rm -rf $(METAL_COMPARE_DIR)/$(1)
@mkdir -p $(METAL_COMPARE_DIR)/$(1)
@{ echo "+define+FUNCTIONAL"; echo "+define+UNIT_DELAY="; echo "+incdir+$(METAL_SRC)/model"; echo "+incdir+$(METAL_SRC)/tb"; \
  echo "tb/cells/sg13g2_slgcp_1.v"; echo "$(2)/ecd_pkg.sv"; ls $(2)/*.sv | grep -v '/ecd_pkg.sv$$' | LC_ALL=C sort; \
  for file in $(METAL_COMPARE_BENCH); do echo $$file; done; } > $(METAL_COMPARE_DIR)/$(1)/bench.f
@$(MAKE) --no-print-directory sim-ecd_chip_tb SIM_LIST=$(METAL_COMPARE_DIR)/$(1)/bench.f SIM_SEED=1 SIM_ARGS=+test=workload \
  > $(METAL_COMPARE_DIR)/$(1)/run.log 2>&1; \
  status=$$?; grep -E '^(FIGURE|DIGEST|BENCH)' $(METAL_COMPARE_DIR)/$(1)/run.log | sed 's/^/$(1): /'; \
  test $$status -eq 0 \
  && test "$$(grep -v '^$$' $(METAL_COMPARE_DIR)/$(1)/run.log | tail -n 1)" = "BENCH PASS" \
  || { tail -n 20 $(METAL_COMPARE_DIR)/$(1)/run.log; echo "metal workload compare: the $(1) workload run failed"; exit 1; }
@grep '^DIGEST ' $(METAL_COMPARE_DIR)/$(1)/run.log > $(METAL_COMPARE_DIR)/$(1)/digest.txt \
  || { echo "metal workload compare: the $(1) workload run printed no digest"; exit 1; }
endef

$(METAL_COMPARE_DIR)/eco/digest.txt: $(ECO_DIR)/src.done $(METAL_DIR)/src.done $(METAL_COMPARE_MAKEFILE) $(METAL_COMPARE_BENCH)
	$(call metal_compare_run,eco,$(ECO_SRC)/rtl)

$(METAL_COMPARE_DIR)/metal/digest.txt: $(METAL_DIR)/src.done $(METAL_COMPARE_MAKEFILE) $(METAL_COMPARE_BENCH)
	$(call metal_compare_run,metal,$(METAL_COMPARE_RTL))

# The compare must fail on a bad revision: a copy of the revision's RTL whose event fires at every bin_done,
# whether or not the bin exceeded the threshold. The bench's own STATUS check at the end of the workload is
# what stops this one; the digest of the output pins differs too.
METAL_COMPARE_FAULT_DIR := $(METAL_DIR)/compare-fault

.PHONY: test-metal-workload-compare
test-metal-workload-compare: $(METAL_DIR)/src.done
	@rm -rf $(METAL_COMPARE_FAULT_DIR)
	@mkdir -p $(METAL_COMPARE_FAULT_DIR)
	@cp -r $(METAL_SRC)/rtl $(METAL_COMPARE_FAULT_DIR)/rtl
	@sed -i 's/\.threshold_hit(bin_done & bin_exceeded)/.threshold_hit(bin_done)/' $(METAL_COMPARE_FAULT_DIR)/rtl/ecd_core.sv
	@grep -q '\.threshold_hit(bin_done),' $(METAL_COMPARE_FAULT_DIR)/rtl/ecd_core.sv \
	  || { echo "test-metal-workload-compare: the fault was not planted"; exit 1; }
	@if $(MAKE) --no-print-directory metal-workload-compare METAL_COMPARE_DIR=$(METAL_COMPARE_FAULT_DIR)/out \
	    METAL_COMPARE_RTL=$(METAL_COMPARE_FAULT_DIR)/rtl > $(METAL_COMPARE_FAULT_DIR)/compare.log 2>&1; then \
	  cat $(METAL_COMPARE_FAULT_DIR)/compare.log; echo "test-metal-workload-compare: the compare passed a bad revision"; exit 1; \
	fi
	@grep -E '^metal workload compare: (the metal workload run failed|the digests differ)' $(METAL_COMPARE_FAULT_DIR)/compare.log \
	  || { cat $(METAL_COMPARE_FAULT_DIR)/compare.log; echo "test-metal-workload-compare: the compare failed for another cause"; exit 1; }
	@grep '^metal: DIGEST' $(METAL_COMPARE_FAULT_DIR)/compare.log
	@echo "test-metal-workload-compare: PASS, the bad revision fails the compare"
