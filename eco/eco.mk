# late change, as patches applied to a copy of the frozen sources

ECO_DIR := $(BUILD_DIR)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_TREES := rtl model tb designs
ECO_ORDER := $(addprefix eco/,rtl.patch model.patch tb.patch)
ECO_PATCHES := $(wildcard $(ECO_ORDER)) $(sort $(filter-out $(ECO_ORDER),$(wildcard eco/*.patch)))
ECO_MAKEFILE := $(lastword $(MAKEFILE_LIST))
ECO_FUNCTION_OUT ?= $(BUILD_DIR)/ci/eco-function

.PHONY: eco-sources eco-synth eco-function

# patched sources
# The copy is redone when the hash of the patches, the trees they apply to or this file changes. File dates
# count for nothing.
eco-sources: $(ECO_DIR)/src.done

$(ECO_DIR)/src.key: FORCE
	@mkdir -p $(@D)
	@{ echo "$(ECO_PATCHES)"; sha256sum $(ECO_MAKEFILE) $(ECO_PATCHES) \
	    $$(find $(ECO_TREES) -type f | LC_ALL=C sort); } > $@.files
	@sha256sum < $@.files > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco sources: inputs changed"; fi

# Each patch must apply exactly: no fuzz, no offset and no rejected hunk. patch prints a line other than
# "patching file" for any of these, so such a line fails the step as well.
$(ECO_DIR)/src.done: $(ECO_DIR)/src.key
	@rm -rf $(ECO_SRC) $(ECO_SRC).new $@
	@mkdir -p $(ECO_SRC).new
	@cp -r $(ECO_TREES) $(ECO_SRC).new/
	@for patch in $(ECO_PATCHES); do \
	  log=$(ECO_DIR)/$$(basename $$patch .patch).patch.log; \
	  patch -p1 -d $(ECO_SRC).new --fuzz=0 --forward --batch --no-backup-if-mismatch --reject-file=- \
	    < $$patch > $$log 2>&1; \
	  status=$$?; \
	  if test $$status -ne 0 || grep -qv '^patching file ' $$log; then \
	    cat $$log; echo "eco sources: $$patch does not apply cleanly"; exit 1; \
	  fi; \
	  echo "eco sources: applied $$patch"; \
	done
	@mv $(ECO_SRC).new $(ECO_SRC)
	@cp $< $@

# synthesis of the patched chip, by the frozen chip's rule
# The frontend's Liberty view is read as it stands and never rebuilt here, so it is hashed but is no
# prerequisite.
ECO_NETLIST := $(ECO_DIR)/synth/netlist.v

eco-synth: $(ECO_NETLIST)

$(ECO_DIR)/synth.key: $(ECO_DIR)/src.done FORCE
	@mkdir -p $(@D)/synth
	@sha256sum $$(ls $(ECO_SRC)/rtl/*.sv | LC_ALL=C sort) $(SYNTH_SCRIPT) $(SDC_chip) $(SYNTH_SDC_FILES) $(VIEWS_chip) \
	  > $@.files \
	  || { echo "eco synthesis: an input is missing"; exit 1; }
	@{ sed 's/ .*//' $@.files; echo "$(KIT_LIBS) $(KIT_LEFS) $(TOOL_THREADS)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco synthesis: inputs changed"; fi

$(ECO_NETLIST): RTL_FILES = $(ECO_SRC)/rtl/ecd_pkg.sv $(filter-out %/ecd_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))
$(ECO_NETLIST): $(ECO_DIR)/synth.key
	$(call run_synth,chip)

# unit benches on the patched sources, as make unit-BENCH runs them on the frozen ones
eco-unit-%: $(ECO_DIR)/src.done
	@mkdir -p $(ECO_DIR)/unit/$*
	@(cd $(ECO_SRC) && $(VERILATOR) --binary --timing -j $(TOOL_THREADS) -f tb/unit/$*.f --top-module $* \
	  -Mdir $(abspath $(ECO_DIR))/unit/$*/verilator -o sim) > $(ECO_DIR)/unit/$*/build.log 2>&1 \
	  || { tail -n 20 $(ECO_DIR)/unit/$*/build.log; exit 1; }
	@$(ECO_DIR)/unit/$*/verilator/sim > $(ECO_DIR)/unit/$*/run.log 2>&1; \
	  status=$$?; grep -E 'FIGURE|BENCH' $(ECO_DIR)/unit/$*/run.log; \
	  test $$status -eq 0 && test "$$(grep -v '^- ' $(ECO_DIR)/unit/$*/run.log | grep -v '^$$' | tail -n 1)" = "BENCH PASS"

# sign-off of the patched sources
eco-function: $(ECO_DIR)/src.done
	$(SIGNOFF) run signoff/eco.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage --out $(ECO_FUNCTION_OUT)
