# Die, fixed components and pins of each final layout against an older
# release's, for example make base-compare BASE_BUILD=/path/to/release/build.
# The layouts are read as they stand, as for the hand-off.
PYTHON ?= python3
BASE_BUILD ?=
BASE_COMPARE_LAYOUTS := frontend/final/ecd_frontend.def chip/final/ecd_chip.def eco/chip/final/ecd_chip.def
BASE_COMPARE_REPORT := $(BUILD_DIR)/base_compare.txt

# The partition has no fixed components, so none may appear in either release
# but the spare cells, which this release adds fixed at both levels.
BASE_COMPARE_OPTIONS ?= --spares-added
base_compare = $(PYTHON) scripts/base_compare.py $(1) $(2) $(BASE_COMPARE_OPTIONS) \
  $(if $(findstring ecd_frontend,$(1)),--no-fixed)

.PHONY: base-compare test-base-compare
base-compare:
	@test -n "$(BASE_BUILD)" || { echo "base-compare: set BASE_BUILD to the older release's build folder"; exit 1; }
	@mkdir -p $(BUILD_DIR)
	@status=0; \
	{ $(foreach layout,$(BASE_COMPARE_LAYOUTS),$(call base_compare,$(BASE_BUILD)/$(layout),$(BUILD_DIR)/$(layout)) || status=1; echo;) } \
	  > $(BASE_COMPARE_REPORT); \
	cat $(BASE_COMPARE_REPORT); \
	exit $$status

# hand-written DEFs: the newer one has other rows, placed cells and nets and must
# pass; each bad one must fail on its own category
BASE_CASE := tests/cases/base_compare
BASE_TEST := $(BUILD_DIR)/base_compare_test
test-base-compare:
	@rm -rf $(BASE_TEST) && mkdir -p $(BASE_TEST)
	@$(PYTHON) scripts/base_compare.py $(BASE_CASE)/old.def $(BASE_CASE)/new.def > $(BASE_TEST)/good.log 2>&1 \
	  || { cat $(BASE_TEST)/good.log; echo "test-base-compare: the good pair failed"; exit 1; }
	@tail -n 1 $(BASE_TEST)/good.log
	@sed '/^    - u_core.u_frontend /a\    - u_core.u_stray sg13g2_inv_1 + PLACED ( 1 2 3 ) N ;' $(BASE_CASE)/new.def > $(BASE_TEST)/unparsed.def
	@for case in macro_moved macro_rotated pad_swapped pin_moved diearea no_pins no_pins_either unparsed no_spares; do \
	  older=$(BASE_CASE)/old.def; newer=$(BASE_CASE)/$$case.def; options=; \
	  case $$case in \
	    macro_moved) expected='changed u_core.u_ram.u_macro: .* ( 600000 400680 ) FS -> .* ( 600480 400680 ) FS';; \
	    macro_rotated) expected='changed u_core.u_frontend: .* N -> .* FN';; \
	    pad_swapped) expected='changed u_pad_enc_b: sg13g2_IOPadIn ( 400000 0 ) N -> sg13g2_IOPadIn ( 300000 0 ) N';; \
	    pin_moved) expected='changed VDD: .* FIXED ( 1095000 340000 ) N -> .* FIXED ( 1095000 469000 ) N';; \
	    diearea) expected='^FAIL die area: ( 0 0 ) ( 1200000 1200000 ) -> ( 0 0 ) ( 1200000 1210000 )';; \
	    no_pins) expected='^FAIL pins: 2 in the older, 0 in the newer, 2 missing';; \
	    no_pins_either) expected='^FAIL pins: none in either DEF'; older=$(BASE_CASE)/no_pins.def; newer=$$older;; \
	    unparsed) expected="^FAIL .*unparsed.def:[0-9]*: COMPONENTS: cannot parse '3'"; newer=$(BASE_TEST)/unparsed.def;; \
	    no_spares) expected='^FAIL spare cells: none added'; newer=$(BASE_CASE)/new.def; options=--spares-added;; \
	  esac; \
	  ! $(PYTHON) scripts/base_compare.py $$older $$newer $$options > $(BASE_TEST)/$$case.log 2>&1 \
	    || { cat $(BASE_TEST)/$$case.log; echo "test-base-compare: the case $$case passed"; exit 1; }; \
	  grep -q "$$expected" $(BASE_TEST)/$$case.log \
	    || { cat $(BASE_TEST)/$$case.log; echo "test-base-compare: the case $$case failed for another cause"; exit 1; }; \
	  echo "$$case: $$(grep -m 1 '^FAIL' $(BASE_TEST)/$$case.log)"; \
	done
	@echo "test-base-compare: passed"
