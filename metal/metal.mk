# metal revision of the late change, as patches applied to a copy of the late change's patched sources

METAL_DIR := $(BUILD_DIR)/metal
METAL_SRC := $(METAL_DIR)/src
METAL_TREES := rtl model tb designs
METAL_ORDER := $(addprefix metal/,rtl.patch model.patch tb.patch)
METAL_PATCHES := $(wildcard $(METAL_ORDER)) $(sort $(filter-out $(METAL_ORDER),$(wildcard metal/*.patch)))
METAL_MAKEFILE := $(lastword $(MAKEFILE_LIST))
METAL_FUNCTION_OUT ?= $(BUILD_DIR)/ci/metal-function
METAL_SOURCES = $(METAL_SRC)/rtl/ecd_pkg.sv $(filter-out %/ecd_pkg.sv,$(sort $(wildcard $(METAL_SRC)/rtl/*.sv)))

.PHONY: metal-sources metal-synth metal-function

# patched sources
# The copy is redone when the hash of these patches, of the late change's patched sources or of this file
# changes. File dates count for nothing.
metal-sources: $(METAL_DIR)/src.done

$(METAL_DIR)/src.key: $(ECO_DIR)/src.done FORCE
	@mkdir -p $(@D)
	@{ echo "$(METAL_PATCHES)"; sha256sum $(METAL_MAKEFILE) $(METAL_PATCHES) \
	    $$(cd $(ECO_SRC) && find $(METAL_TREES) -type f | LC_ALL=C sort | sed 's|^|$(ECO_SRC)/|'); } > $@.files
	@sha256sum < $@.files > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "metal sources: inputs changed"; fi

# Each patch must apply exactly, as the late change's do.
$(METAL_DIR)/src.done: $(METAL_DIR)/src.key
	@rm -rf $(METAL_SRC) $(METAL_SRC).new $@
	@mkdir -p $(METAL_SRC).new
	@cd $(ECO_SRC) && cp -r $(METAL_TREES) $(abspath $(METAL_SRC)).new/
	@for patch in $(METAL_PATCHES); do \
	  log=$(METAL_DIR)/$$(basename $$patch .patch).patch.log; \
	  patch -p1 -d $(METAL_SRC).new --fuzz=0 --forward --batch --no-backup-if-mismatch --reject-file=- \
	    < $$patch > $$log 2>&1; \
	  status=$$?; \
	  if test $$status -ne 0 || grep -qv '^patching file ' $$log; then \
	    cat $$log; echo "metal sources: $$patch does not apply cleanly"; exit 1; \
	  fi; \
	  echo "metal sources: applied $$patch"; \
	done
	@mv $(METAL_SRC).new $(METAL_SRC)
	@cp $< $@

# synthesis of the revised chip, by the frozen chip's rule
METAL_NETLIST := $(METAL_DIR)/synth/netlist.v

metal-synth: $(METAL_NETLIST)

$(METAL_DIR)/synth.key: $(METAL_DIR)/src.done FORCE
	@mkdir -p $(@D)/synth
	@sha256sum $$(ls $(METAL_SRC)/rtl/*.sv | LC_ALL=C sort) $(SYNTH_SCRIPT) $(SDC_chip) $(SYNTH_SDC_FILES) $(VIEWS_chip) \
	  > $@.files \
	  || { echo "metal synthesis: an input is missing"; exit 1; }
	@{ sed 's/ .*//' $@.files; echo "$(KIT_LIBS) $(KIT_LEFS) $(TOOL_THREADS)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "metal synthesis: inputs changed"; fi

$(METAL_NETLIST): RTL_FILES = $(METAL_SRC)/rtl/ecd_pkg.sv $(filter-out %/ecd_pkg.sv,$(sort $(wildcard $(METAL_SRC)/rtl/*.sv)))
$(METAL_NETLIST): $(METAL_DIR)/synth.key
	$(call run_synth,chip)

# sign-off of the revised sources
metal-function: $(METAL_DIR)/src.done
	$(SIGNOFF) run signoff/metal.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage --out $(METAL_FUNCTION_OUT)
