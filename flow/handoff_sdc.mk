# SDC of the hand-off folders, written from the committed constraints in a timing session of each folder
# and read back alone at every corner. Included after flow/handoff.mk, whose folders and runs it uses.

HANDOFF_SDC_TOLERANCE ?= 0.010
HANDOFF_SDC_ROOT ?= $(CURDIR)
HANDOFF_SDC_PARTITION ?= $(HANDOFF_DIR)/frozen/frontend
HANDOFF_SDC_TEST_DIR ?= $(HANDOFF_LOGS)/test-handoff-sdc

# the kit's Liberty at each hand-off corner, pads and SRAM included
HANDOFF_SDC_KIT_slow ?= $(CHECK_LIBS_slow)
HANDOFF_SDC_KIT_fast ?= $(CHECK_LIBS_fast)
HANDOFF_SDC_KIT_typ ?= $(addprefix $(PLATFORM_DIR)/lib/,sg13g2_stdcell_typ_1p20V_25C.lib sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(CHECK_SRAM)_typ_1p20V_25C.lib)

# level, corner: the chip also reads the partition's Liberty from the frontend's folder
handoff_sdc_libs = $(HANDOFF_SDC_KIT_$(2)) $(if $(filter chip,$(1)),$(HANDOFF_SDC_PARTITION)/ecd_frontend_$(2).lib)

# a folder under HANDOFF_DIR keeps its logs at the same place under HANDOFF_LOGS
handoff_sdc_logs = $(patsubst $(HANDOFF_DIR)/%,$(HANDOFF_LOGS)/%,$(1))
handoff_sdc_name = $(patsubst $(HANDOFF_DIR)/%,%,$(1))

handoff_sdc_inputs = $(addprefix $(1)/ecd_$(2),.v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_sdc_libs,$(2),$(corner)))

# one check session: folder, level, corner, SDC, sign-off timing folder of the mode, label
handoff_sdc_session = HANDOFF_SDC_TOP=ecd_$(2) HANDOFF_SDC_NETLIST=$(1)/ecd_$(2).v \
  HANDOFF_SDC_LIBS="$(call handoff_sdc_libs,$(2),$(3))" HANDOFF_SDC_SPEF=$(1)/ecd_$(2)_$(3).spef \
  HANDOFF_SDC_FILE=$(4) HANDOFF_SDC_SIGNOFF=$(5)/$(SIGNOFF_CORNER_$(3)) HANDOFF_SDC_TOLERANCE=$(HANDOFF_SDC_TOLERANCE) \
  HANDOFF_SDC_LABEL="$(6)" $(STA) -no_splash -exit scripts/handoff_sdc_check.tcl

# folder, level: sdc/ecd_LEVEL_MODE.sdc of every mode, one session a mode with every corner
define handoff_sdc_write
@mkdir -p $(1)/sdc $(call handoff_sdc_logs,$(1))
@status=0; \
for mode in $(HANDOFF_MODES); do \
  HANDOFF_SDC_TOP=ecd_$(2) HANDOFF_SDC_NETLIST=$(1)/ecd_$(2).v HANDOFF_SDC_LEVEL=$(2) HANDOFF_SDC_MODE=$$mode \
  HANDOFF_SDC_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_SDC_ROOT=$(HANDOFF_SDC_ROOT) HANDOFF_SDC_CONSTRAINTS=constraints/$(2)_$$mode.sdc \
  HANDOFF_SDC_OUT=$(1)/sdc/ecd_$(2)_$$mode.sdc HANDOFF_SDC_ARRIVALS=$(call handoff_sdc_logs,$(1))/sdc_$${mode}_arrivals.txt \
  $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_SDC_LIBS_$(corner)="$(call handoff_sdc_libs,$(2),$(corner))" \
    HANDOFF_SDC_SPEF_$(corner)=$(1)/ecd_$(2)_$(corner).spef) \
  $(STA) -no_splash -exit scripts/handoff_sdc.tcl > $(call handoff_sdc_logs,$(1))/sdc_$$mode.log 2>&1 & \
done; \
for job in $$(jobs -p); do wait $$job || status=1; done; \
for mode in $(HANDOFF_MODES); do \
  log=$(call handoff_sdc_logs,$(1))/sdc_$$mode.log; \
  grep -q '^written ' $$log || { grep -E '^(FAIL|Error)' $$log || tail -n 5 $$log; echo "$(call handoff_sdc_name,$(1)): no SDC of $$mode, see $$log"; status=1; }; \
done; \
exit $$status
endef

# folder, level, sign-off run of the level: every mode at every corner, a mode's corners side by side
define handoff_sdc_check
status=0; \
for mode in $(HANDOFF_MODES); do \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_sdc_session,$(1),$(2),$(corner),$(1)/sdc/ecd_$(2)_$$mode.sdc,$(3)/timing/$$mode,$(call handoff_sdc_name,$(1)) $$mode $(corner)) \
    > $(call handoff_sdc_logs,$(1))/sdc_check_$${mode}_$(corner).log 2>&1 & ) \
  for job in $$(jobs -p); do wait $$job || status=1; done; \
done; \
for mode in $(HANDOFF_MODES); do \
  for corner in $(HANDOFF_CORNERS); do \
    log=$(call handoff_sdc_logs,$(1))/sdc_check_$${mode}_$$corner.log; \
    grep -E '^(FAIL|Error|note)|^pass [^:]*: (setup|hold) all ' $$log; \
    tail -n 1 $$log | grep -E '^(pass|FAIL) ' || { echo "FAIL no result in $$log"; status=1; }; \
  done; \
done; \
exit $$status
endef

# every hand-off folder as it stands, its SDC written and checked again
define handoff_sdc_set
.PHONY: handoff-sdc-$(subst /,-,$(1))
handoff-sdc-$(subst /,-,$(1)):
	$$(call handoff_present,$(call handoff_sdc_inputs,$(HANDOFF_DIR)/$(1),$(HANDOFF_LEVEL_$(1))))
	$$(call handoff_sdc_write,$(HANDOFF_DIR)/$(1),$(HANDOFF_LEVEL_$(1)))
	@$$(call handoff_sdc_check,$(HANDOFF_DIR)/$(1),$(HANDOFF_LEVEL_$(1)),$(HANDOFF_SIGNOFF_$(1)))
endef
$(foreach set,$(HANDOFF_SETS),$(eval $(call handoff_sdc_set,$(set))))

# one folder at a time, so that no more than four sessions run
.PHONY: handoff-sdc test-handoff-sdc
.NOTPARALLEL: handoff-sdc
handoff-sdc: $(addprefix handoff-sdc-,$(subst /,-,$(HANDOFF_SETS)))

# The frontend's func SDC at the slow corner, as written and with five faults: one input budget 50 ps
# later, a source line, an unknown command and a port that the netlist lacks. The written one must pass and each faulty one must fail on its
# own fault.
HANDOFF_SDC_GOOD = $(HANDOFF_DIR)/frozen/frontend/sdc/ecd_frontend_func.sdc
HANDOFF_SDC_CASES := good later sourced unknown missing
handoff_sdc_expected_later := ^FAIL .* setup inputs cfg_wdata\[0\] slack
handoff_sdc_expected_sourced := ^FAIL .* reads a file: source
handoff_sdc_expected_unknown := ^FAIL .* read_sdc stopped: .*invalid command name "set_port_budget"
handoff_sdc_expected_missing := ^FAIL .* Warning .*cfg_spare.* \(reading the SDC\)

test-handoff-sdc:
	$(call handoff_present,$(HANDOFF_SDC_GOOD) $(call handoff_sdc_inputs,$(HANDOFF_DIR)/frozen/frontend,frontend))
	@rm -rf $(HANDOFF_SDC_TEST_DIR)
	@mkdir -p $(HANDOFF_SDC_TEST_DIR)
	@cp $(HANDOFF_SDC_GOOD) $(HANDOFF_SDC_TEST_DIR)/good.sdc
	@awk '$$1 == "set_input_delay" && / -max / && index($$0, "[get_ports {cfg_wdata[0]}]") { $$2 = sprintf("%.5f", $$2 + 0.05) } 1' \
	  $(HANDOFF_SDC_GOOD) > $(HANDOFF_SDC_TEST_DIR)/later.sdc
	@cmp -s $(HANDOFF_SDC_GOOD) $(HANDOFF_SDC_TEST_DIR)/later.sdc && { echo "test-handoff-sdc: no budget of cfg_wdata[0] to move"; exit 1; } || true
	@{ cat $(HANDOFF_SDC_GOOD); echo "source $(SDC_HELPER_DIR)/sdc.tcl"; } > $(HANDOFF_SDC_TEST_DIR)/sourced.sdc
	@{ cat $(HANDOFF_SDC_GOOD); echo "set_port_budget 3.4 [get_ports {cfg_read}]"; } > $(HANDOFF_SDC_TEST_DIR)/unknown.sdc
	@{ cat $(HANDOFF_SDC_GOOD); echo "set_load 0.05 [get_ports {cfg_spare}]"; } > $(HANDOFF_SDC_TEST_DIR)/missing.sdc
	@for case in $(HANDOFF_SDC_CASES); do \
	  while [ $$(jobs -rp | wc -l) -ge 4 ]; do wait -n; done; \
	  { $(call handoff_sdc_session,$(HANDOFF_DIR)/frozen/frontend,frontend,slow,$(HANDOFF_SDC_TEST_DIR)/$$case.sdc,$(HANDOFF_SIGNOFF_frozen/frontend)/timing/func,$$case func slow) \
	    > $(HANDOFF_SDC_TEST_DIR)/$$case.log 2>&1; echo $$? > $(HANDOFF_SDC_TEST_DIR)/$$case.status; } & \
	done; \
	wait
	@status=0; \
	for case in $(HANDOFF_SDC_CASES); do \
	  log=$(HANDOFF_SDC_TEST_DIR)/$$case.log; \
	  grep -E '^FAIL|^pass [^:]*: [0-9]+ slacks within' $$log | head -n 4; \
	  test -s $(HANDOFF_SDC_TEST_DIR)/$$case.status || { echo "test-handoff-sdc: $$case did not finish"; status=1; continue; }; \
	done; \
	test "$$(cat $(HANDOFF_SDC_TEST_DIR)/good.status)" = 0 && tail -n 1 $(HANDOFF_SDC_TEST_DIR)/good.log | grep -q '^pass ' \
	  || { echo "test-handoff-sdc: the written SDC failed"; status=1; }; \
	$(foreach case,$(filter-out good,$(HANDOFF_SDC_CASES)),\
	  test "$$(cat $(HANDOFF_SDC_TEST_DIR)/$(case).status)" != 0 || { echo "test-handoff-sdc: $(case) passed"; status=1; }; \
	  grep -qE '$(handoff_sdc_expected_$(case))' $(HANDOFF_SDC_TEST_DIR)/$(case).log \
	    || { echo "test-handoff-sdc: $(case) did not fail on its fault"; status=1; };) \
	test $$status -eq 0 && echo "test-handoff-sdc: passed"; \
	exit $$status
