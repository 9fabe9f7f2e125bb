# Metal revision of the late change's chip: spare cells rewired in the metal and via layers below
# Metal5, on the late change's routed layout. The late change's DEF and GDS are read as they stand and
# never rebuilt here, so they are hashed but are no prerequisites.

METAL_CHIP := $(BUILD_DIR)/metal/chip
METAL_BASE := $(BUILD_DIR)/eco/chip
METAL_CHANGE := $(METAL_CHIP)/metal_change.csv
METAL_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
METAL_TOP_LAYER := Metal4
METAL_HELD_LAYERS := Via4,Metal5,TopVia1,TopMetal1,TopVia2,TopMetal2
METAL_CHANGED_LAYERS := Metal1,Metal2,Metal3,Metal4
METAL_THREADS ?= 4

# The hash of the late change's DEF of the release that the revision is made on, with that release's
# name for the messages. A revision on another release renews both.
METAL_BASE_RELEASE := 1.5
METAL_BASE_SHA256 := 577f71335b4b9b6369d7d41f6a828ab810becbd50ccb12d838e4b9611b6821b2
METAL_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
METAL_SCRIPTS := scripts/metal_route.py scripts/spare_list.py $(FLOW_DIR)/chip/metal.tcl $(FLOW_DIR)/chip/metal_final.tcl \
  $(FLOW_DIR)/chip/setup.tcl

.PHONY: metal-layout metal-gds metal-start
metal-layout: $(METAL_CHIP)/final.odb
metal-gds: $(METAL_CHIP)/final/ecd_chip.gds

# The revision is made on the released layout and nothing else: a late change that rebuilds to another
# DEF stops the stage.
metal-start:
	@test -f $(METAL_BASE)/final/ecd_chip.def || { echo "metal revision: the late change's layout must be built first"; exit 1; }
	@echo "$(METAL_BASE_SHA256)  $(METAL_BASE)/final/ecd_chip.def" | sha256sum --check --status \
	  || { echo "metal revision: the late change's DEF does not hash as release $(METAL_BASE_RELEASE)'s; stopped"; exit 1; }
	@echo "metal revision: the late change's DEF hashes as release $(METAL_BASE_RELEASE)'s"

# The net plan, found by query on the late change's DEF: each net by its function in the netlist, each
# spare by its distance to the cells in place that it joins. The stage reads this table and its spare list.
$(METAL_CHIP)/plan.key: FORCE | metal-start
	@mkdir -p $(@D)
	@sha256sum scripts/metal_plan.py scripts/spare_list.py $(SPARE_LEF) $(METAL_LIBERTY) \
	  $(METAL_BASE)/final/ecd_chip.def > $@.files
	@sed 's/ .*//' $@.files | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "metal plan: inputs changed"; fi

$(METAL_CHANGE): $(METAL_CHIP)/plan.key
	@rm -f $@
	@$(PYTHON) scripts/spare_list.py $(METAL_BASE)/final/ecd_chip.def --lef $(SPARE_LEF) --out $(METAL_CHIP)/spares_start.csv \
	  > $(METAL_CHIP)/query.log 2>&1 || { cat $(METAL_CHIP)/query.log; exit 1; }
	@$(PYTHON) scripts/metal_plan.py --start $(METAL_BASE)/final/ecd_chip.def --liberty $(METAL_LIBERTY) \
	  --spares $(METAL_CHIP)/spares_start.csv --out $@ >> $(METAL_CHIP)/query.log 2>&1 \
	  || { cat $(METAL_CHIP)/query.log; exit 1; }
	@grep '^metal plan' $(METAL_CHIP)/query.log

$(METAL_CHIP)/metal.key: $(METAL_CHANGE) FORCE | metal-start
	@mkdir -p $(@D)
	@sha256sum $(METAL_SCRIPTS) $(METAL_CHANGE) $(METAL_LEFS) $(METAL_BASE)/final/ecd_chip.def $(LEF_FILES_metal) > $@.files
	@{ sed 's/ .*//' $@.files; echo "$(METAL_TOP_LAYER) $(METAL_HELD_LAYERS) $(METAL_THREADS) $(PLATFORM_DIR)"; } \
	  | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "metal revision: inputs changed"; fi

LEF_FILES_metal := $(LEFS_chip)

# rewiring, the router's session on the changed nets alone, the splice and the check that nothing else moved
$(METAL_CHIP)/final/ecd_chip.def: $(METAL_CHIP)/metal.key
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	$(PYTHON) scripts/metal_route.py plan --start $(METAL_BASE)/final/ecd_chip.def --change $(METAL_CHANGE) \
	  --spares $(METAL_CHIP)/spares_start.csv --lef $(METAL_LEFS) --cells-out $(METAL_CHIP)/plan_cells.csv \
	  --nets-out $(METAL_CHIP)/plan_nets.csv > $(METAL_CHIP)/plan.log 2>&1 || { cat $(METAL_CHIP)/plan.log; exit 1; }; \
	tail -n 1 $(METAL_CHIP)/plan.log; \
	$(PYTHON) scripts/metal_route.py revise --start $(METAL_BASE)/final/ecd_chip.def --change $(METAL_CHANGE) \
	  --lef $(METAL_LEFS) --held-layers $(METAL_HELD_LAYERS) --patched $(METAL_CHIP)/patched.def \
	  --scratch $(METAL_CHIP)/scratch.def --anchor-lef $(METAL_CHIP)/anchors.lef --boxes $(METAL_CHIP)/boxes.txt --routed-list $(METAL_CHIP)/routed_nets.txt --report $(METAL_CHIP)/nets.csv \
	  > $(METAL_CHIP)/revise.log 2>&1 || { cat $(METAL_CHIP)/revise.log; exit 1; }; \
	cat $(METAL_CHIP)/revise.log; \
	LEVEL=chip FLOW_DIR=$(FLOW_DIR) BUILD_DIR=$(BUILD_DIR) RESULTS=$(METAL_CHIP) PLATFORM_DIR=$(PLATFORM_DIR) \
	NETLIST= SDC_FILE= SCRATCH_DEF=$(METAL_CHIP)/scratch.def ANCHOR_LEF=$(METAL_CHIP)/anchors.lef ROUTED_DEF=$(METAL_CHIP)/routed.def \
	METAL_TOP_LAYER=$(METAL_TOP_LAYER) \
	$(PNR) -exit -no_splash -threads $(METAL_THREADS) $(FLOW_DIR)/chip/metal.tcl > $(METAL_CHIP)/route.log 2>&1 \
	  || { tail -n 5 $(METAL_CHIP)/route.log; echo "metal revision: routing failed"; exit 1; }; \
	grep -q '^violation type' $(METAL_CHIP)/metal.drc.rpt \
	  && { grep -A3 '^violation type' $(METAL_CHIP)/metal.drc.rpt | head -n 20; echo "metal revision: the router left violations"; exit 1; }; \
	$(PYTHON) scripts/metal_route.py splice --patched $(METAL_CHIP)/patched.def --routed $(METAL_CHIP)/routed.def \
	  --routed-list $(METAL_CHIP)/routed_nets.txt --boxes $(METAL_CHIP)/boxes.txt --lef $(METAL_LEFS) --out $@.new || exit 1; \
	$(PYTHON) scripts/metal_route.py compare --start $(METAL_BASE)/final/ecd_chip.def --final $@.new \
	  --report $(METAL_CHIP)/nets.csv --lef $(METAL_LEFS) --held-layers $(METAL_HELD_LAYERS) \
	  --out $(METAL_CHIP)/metal_compare.rpt || { rm -f $@.new; exit 1; }; \
	$(PYTHON) scripts/metal_route.py plan --start $(METAL_BASE)/final/ecd_chip.def --change $(METAL_CHANGE) \
	  --spares $(METAL_CHIP)/spares_start.csv --lef $(METAL_LEFS) --final $@.new \
	  --cells-out $(METAL_CHIP)/plan_cells.csv --nets-out $(METAL_CHIP)/plan_nets.csv > $(METAL_CHIP)/plan_routed.log 2>&1 \
	  || { cat $(METAL_CHIP)/plan_routed.log; rm -f $@.new; exit 1; }; \
	mv $@.new $@; \
	echo "metal revision $$(( $$(date +%s) - start )) s" | tee -a $(METAL_CHIP)/times.txt

# the revised layout read back: antennas, netlist and database for the GDS and the picture
$(METAL_CHIP)/final.odb: $(METAL_CHIP)/final/ecd_chip.def
	@LEVEL=chip FLOW_DIR=$(FLOW_DIR) BUILD_DIR=$(BUILD_DIR) RESULTS=$(METAL_CHIP) PLATFORM_DIR=$(PLATFORM_DIR) \
	NETLIST= SDC_FILE= FINAL_DEF=$< \
	$(PNR) -exit -no_splash -threads $(METAL_THREADS) $(FLOW_DIR)/chip/metal_final.tcl > $(METAL_CHIP)/final.log 2>&1 \
	  || { tail -n 5 $(METAL_CHIP)/final.log; rm -f $@; exit 1; }
	@grep -E 'ANT-000[12]' $(METAL_CHIP)/final.log

# GDS: streamed as the late change's, fill redone on the changed layers only, then the seal ring
LEFS_metal/chip := $(LEFS_chip)
GDS_metal/chip := $(GDS_chip)
GDS_PREREQUISITES_metal/chip := $(filter $(PLATFORM_DIR)/%,$(GDS_chip))
$(eval $(call flow_stream,metal/chip,ecd_chip))

$(METAL_CHIP)/final/ecd_chip.fill.gds: $(METAL_CHIP)/final/ecd_chip.stream.gds $(FLOW_DIR)/lib/fill.py
	@test -f $(METAL_BASE)/final/ecd_chip.fill.gds || { echo "metal revision: the late change's fill is missing"; exit 1; }
	@$(KLAYOUT) -zz -r $(FLOW_DIR)/lib/fill.py -rd input=$< -rd out=$@ -rd seal_ring=70 \
	  -rd layers=$(METAL_CHANGED_LAYERS) -rd keep=$(METAL_BASE)/final/ecd_chip.fill.gds \
	  > $(METAL_CHIP)/fill.log 2>&1 || { tail -n 3 $(METAL_CHIP)/fill.log; rm -f $@; exit 1; }

$(METAL_CHIP)/final/ecd_chip.gds: $(METAL_CHIP)/final/ecd_chip.fill.gds
	@size=$$(awk '/^DIEAREA/ { print $$7 / 1000.0 }' $(METAL_CHIP)/final/ecd_chip.def); \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
	$(KLAYOUT) -n sg13g2 -zz -r $(KIT_SCRIPTS)/sealring.py -rd input=$< -rd output=$@ \
	  -rd width=$$size -rd height=$$size > $(METAL_CHIP)/sealring.log 2>&1 \
	  || { tail -n 3 $(METAL_CHIP)/sealring.log; rm -f $@; exit 1; }

# the project's own checks on the revision: its extraction from the revision's sign-off run, the frozen
# partition, the revised RTL and netlist for the four-state run; the scan chains are the late change's
.PHONY: metal-own-checks
metal-own-checks: $(METAL_CHIP)/final.odb
	@$(MAKE) --no-print-directory own-checks CHECKS_DIR=$(BUILD_DIR)/metal/checks \
	  CHECK_DEF_chip=$(METAL_CHIP)/final/ecd_chip.def SIGNOFF_OUT_chip=$(BUILD_DIR)/signoff/metal \
	  CHECK_GDS_chip=$(METAL_CHIP)/final/ecd_chip.gds \
	  CHECK_SCAN_REPORTS="$(BUILD_DIR)/frontend/scan_chains.rpt $(ECO_CHIP)/scan_chains.rpt" \
	  RTL_FILES="$(METAL_SOURCES)" \
	  FOUR_STATE_NETLISTS="$(BUILD_DIR)/frontend/synth/netlist.v $(METAL_NETLIST)"

# the stage's own checks on a hand-written DEF: a listed net may change, an unlisted one or a held layer
# may not, a drive-1 net over its reach fails the plan, and a start that does not hash as released stops
METAL_CASE := tests/cases/eco_nets/frozen.def
METAL_TEST := $(BUILD_DIR)/metal/test
.PHONY: test-metal-route
test-metal-route:
	@rm -rf $(METAL_TEST) && mkdir -p $(METAL_TEST)
	@printf 'net,action,pins_before,pins_after,statements_before,statements_after\npinned,extended,3,3,5,5\nripped,extended,2,2,3,3\n' \
	  > $(METAL_TEST)/nets.csv
	@sed 's/( 10600 30200 ) ( 20200 \* )/( 10600 30200 ) ( 20600 * )/' $(METAL_CASE) > $(METAL_TEST)/listed.def
	@sed 's/( 60400 60500 ) ( 80200 \* 40 )/( 60400 60500 ) ( 80600 * 40 )/' $(METAL_CASE) > $(METAL_TEST)/unlisted.def
	@sed 's/NEW Metal4 ( 80400 30500 ) ( \* 60400 )/NEW Metal4 ( 80400 30500 ) ( * 60600 )/' $(METAL_CASE) > $(METAL_TEST)/held.def
	@$(PYTHON) scripts/metal_route.py compare --start $(METAL_CASE) --final $(METAL_TEST)/listed.def --report $(METAL_TEST)/nets.csv \
	  --lef $(METAL_LEFS) --held-layers Metal4 --out $(METAL_TEST)/listed.rpt > $(METAL_TEST)/listed.log 2>&1 \
	  || { cat $(METAL_TEST)/listed.log; echo "test-metal-route: a listed change failed"; exit 1; }
	@for case in unlisted held; do \
	  ! $(PYTHON) scripts/metal_route.py compare --start $(METAL_CASE) --final $(METAL_TEST)/$$case.def \
	    --report $(METAL_TEST)/nets.csv --lef $(METAL_LEFS) --held-layers Metal4 --out $(METAL_TEST)/$$case.rpt \
	    > $(METAL_TEST)/$$case.log 2>&1 || { cat $(METAL_TEST)/$$case.log; echo "test-metal-route: the $$case case passed"; exit 1; }; \
	  grep -h '^FAIL' $(METAL_TEST)/$$case.rpt; \
	done
	@printf 'island,instance,cell,x_um,y_um,orientation,role,state\nspare_c0_r0,spare,sg13g2_buf_1,60.000,30.000,N,buf,free\n' \
	  > $(METAL_TEST)/spares.csv
	@printf 'instance,function,pin,net\nspare,repeater,A,value\\[0\\]\n' > $(METAL_TEST)/change.csv
	@$(PYTHON) scripts/metal_route.py plan --start $(METAL_CASE) --change $(METAL_TEST)/change.csv --spares $(METAL_TEST)/spares.csv \
	  --lef $(METAL_LEFS) --cells-out $(METAL_TEST)/cells.csv --nets-out $(METAL_TEST)/plan.csv > $(METAL_TEST)/plan.log 2>&1 \
	  || { cat $(METAL_TEST)/plan.log; echo "test-metal-route: the plan within reach failed"; exit 1; }
	@! $(PYTHON) scripts/metal_route.py plan --start $(METAL_CASE) --change $(METAL_TEST)/change.csv --spares $(METAL_TEST)/spares.csv \
	  --lef $(METAL_LEFS) --reach 40 --cells-out $(METAL_TEST)/cells.csv --nets-out $(METAL_TEST)/plan.csv > $(METAL_TEST)/reach.log 2>&1 \
	  || { cat $(METAL_TEST)/reach.log; echo "test-metal-route: a drive-1 net over its reach passed"; exit 1; }
	@grep -h '^FAIL value' $(METAL_TEST)/reach.log
	@mkdir -p $(METAL_TEST)/base/final && cp $(METAL_CASE) $(METAL_TEST)/base/final/ecd_chip.def
	@! $(MAKE) --no-print-directory metal-start METAL_BASE=$(METAL_TEST)/base > $(METAL_TEST)/start.log 2>&1 \
	  || { cat $(METAL_TEST)/start.log; echo "test-metal-route: another start passed"; exit 1; }
	@grep -h 'stopped' $(METAL_TEST)/start.log
	@echo "test-metal-route: passed"

# the plan's query on a hand-made layout: the good case gives its table, each bad case stops and says why
METAL_PLAN_CASE := tests/cases/metal_plan
METAL_PLAN_TEST := $(BUILD_DIR)/metal/plan_test
.PHONY: test-metal-plan
test-metal-plan:
	@rm -rf $(METAL_PLAN_TEST)
	@$(PYTHON) $(METAL_PLAN_CASE)/make_case.py $(METAL_PLAN_TEST) near early spread crowded renamed open split upper full equal far
	@$(PYTHON) scripts/spare_list.py $(METAL_PLAN_TEST)/good.def --lef $(SPARE_LEF) --out $(METAL_PLAN_TEST)/spares.csv \
	  > $(METAL_PLAN_TEST)/spares.log 2>&1 || { cat $(METAL_PLAN_TEST)/spares.log; echo "test-metal-plan: no spare list"; exit 1; }
	@$(PYTHON) scripts/metal_plan.py --start $(METAL_PLAN_TEST)/good.def --liberty $(METAL_LIBERTY) \
	  --spares $(METAL_PLAN_TEST)/spares.csv --out $(METAL_PLAN_TEST)/good.csv > $(METAL_PLAN_TEST)/good.log 2>&1 \
	  || { cat $(METAL_PLAN_TEST)/good.log; echo "test-metal-plan: the good case failed"; exit 1; }
	@head -n 1 $(METAL_PLAN_TEST)/good.log
	@diff $(METAL_PLAN_TEST)/expected.csv $(METAL_PLAN_TEST)/good.csv \
	  || { echo "test-metal-plan: the good case gave another plan"; exit 1; }
	@$(PYTHON) scripts/metal_plan.py --start $(METAL_PLAN_TEST)/near.def --liberty $(METAL_LIBERTY) \
	  --spares $(METAL_PLAN_TEST)/spares.csv --out $(METAL_PLAN_TEST)/near.csv > $(METAL_PLAN_TEST)/near.log 2>&1 \
	  || { cat $(METAL_PLAN_TEST)/near.log; echo "test-metal-plan: the case near failed"; exit 1; }
	@grep -v 'threshold compare' $(METAL_PLAN_TEST)/expected.csv | diff - $(METAL_PLAN_TEST)/near.csv \
	  || { echo "test-metal-plan: with the compare beside exceeded, the plan still has its repeater"; exit 1; }
	@echo "near: the compare's repeater is left out"
	@$(PYTHON) scripts/metal_plan.py --start $(METAL_PLAN_TEST)/early.def --liberty $(METAL_LIBERTY) \
	  --spares $(METAL_PLAN_TEST)/spares.csv --out $(METAL_PLAN_TEST)/early.csv > $(METAL_PLAN_TEST)/early.log 2>&1 \
	  || { cat $(METAL_PLAN_TEST)/early.log; echo "test-metal-plan: the case early failed"; exit 1; }
	@diff $(METAL_PLAN_TEST)/expected.csv $(METAL_PLAN_TEST)/early.csv \
	  || { echo "test-metal-plan: with bit 1 joined before the decode's last gate, another plan"; exit 1; }
	@echo "early: bit 1 joined before the decode's last gate gives the same plan"
	@$(PYTHON) scripts/metal_plan.py --start $(METAL_PLAN_TEST)/spread.def --liberty $(METAL_LIBERTY) \
	  --spares $(METAL_PLAN_TEST)/spares.csv --out $(METAL_PLAN_TEST)/spread.csv > $(METAL_PLAN_TEST)/spread.log 2>&1 \
	  || { cat $(METAL_PLAN_TEST)/spread.log; echo "test-metal-plan: the case spread failed"; exit 1; }
	@diff $(METAL_PLAN_TEST)/expected.csv $(METAL_PLAN_TEST)/spread.csv \
	  || { echo "test-metal-plan: with a second copy of bit 1 at one decode gate, another plan"; exit 1; }
	@echo "spread: the copy of bit 1 at both decode gates is taken over one at a single gate"
	@$(PYTHON) scripts/metal_plan.py --start $(METAL_PLAN_TEST)/crowded.def --liberty $(METAL_LIBERTY) \
	  --spares $(METAL_PLAN_TEST)/spares.csv --out $(METAL_PLAN_TEST)/crowded.csv > $(METAL_PLAN_TEST)/crowded.log 2>&1 \
	  || { cat $(METAL_PLAN_TEST)/crowded.log; echo "test-metal-plan: the case crowded failed"; exit 1; }
	@diff $(METAL_PLAN_TEST)/expected_crowded.csv $(METAL_PLAN_TEST)/crowded.csv \
	  || { echo "test-metal-plan: with the IRQ_ENABLE strobe full, not the swapped plan"; exit 1; }
	@echo "crowded: the full IRQ_ENABLE strobe gives way to its complement, with the load's inputs swapped"
	@for case in renamed open split upper full equal far; do \
	  case $$case in \
	    renamed) expected='^FAIL metal plan: register u_core.u_registers.command_read: 0 found';; \
	    open) expected='^FAIL metal plan: u_core.u_notch.bin_done.*/Q is on no net';; \
	    split) expected='^FAIL metal plan: address bit 1 .*: 2 nets found (address_1_copy, address_1_far)';; \
	    upper) expected='^FAIL metal plan: address bits 5 to 2 at 0, at the decode gates: 2 nets found';; \
	    full) expected='^FAIL metal plan: no reset net of .* has room for two more loads';; \
	    equal) expected='^FAIL metal plan: compare repeater: spare_c0_r0 and spare_c1_r0 are equally near';; \
	    far) expected='^FAIL metal plan: bin_done: no copy of it reaches an island.s repeater within 250 um';; \
	  esac; \
	  ! $(PYTHON) scripts/metal_plan.py --start $(METAL_PLAN_TEST)/$$case.def --liberty $(METAL_LIBERTY) \
	    --spares $(METAL_PLAN_TEST)/spares.csv --out $(METAL_PLAN_TEST)/$$case.csv > $(METAL_PLAN_TEST)/$$case.log 2>&1 \
	    || { echo "test-metal-plan: the case $$case passed"; exit 1; }; \
	  grep -q "$$expected" $(METAL_PLAN_TEST)/$$case.log \
	    || { cat $(METAL_PLAN_TEST)/$$case.log; echo "test-metal-plan: the case $$case failed for another cause"; exit 1; }; \
	  test ! -e $(METAL_PLAN_TEST)/$$case.csv || { echo "test-metal-plan: the case $$case wrote a plan"; exit 1; }; \
	  echo "$$case: $$(head -n 1 $(METAL_PLAN_TEST)/$$case.log)"; \
	done
	@echo "test-metal-plan: passed"

# equivalence of the revision's routed netlist, spares and all, with the revised RTL, by the frozen levels' rule
TOP_metal := $(TOP_chip)
BOX_metal := $(BOX_chip)
CLOCKS_metal := $(CLOCKS_chip)
EQUIV_LIBS_metal = $(EQUIV_LIBS_chip)
EQUIV_MODELS_metal := $(EQUIV_MODELS_chip)
EQUIV_NETLIST_metal := $(METAL_CHIP)/final/ecd_chip.v
EQUIV_STAGES_metal := $(BUILD_DIR)/metal/synth/stages

.PHONY: metal-equiv
metal-equiv: RTL_FILES = $(METAL_SOURCES)
metal-equiv: $(METAL_CHIP)/final.odb $(EQUIV_JOB) $(PAD_MODELS)
	$(call run_equiv,metal)

# the layout picture of the revision, by the flow's picture script, as the chip's final one
.PHONY: metal-picture
metal-picture: $(METAL_CHIP)/final.png

$(METAL_CHIP)/final.png: $(METAL_CHIP)/final.odb $(FLOW_DIR)/lib/picture.tcl
	@LEVEL=chip FLOW_DIR=$(FLOW_DIR) BUILD_DIR=$(BUILD_DIR) PLATFORM_DIR=$(PLATFORM_DIR) NETLIST= SDC_FILE= \
	DEF_FILE=$(METAL_CHIP)/final/ecd_chip.def IMAGE=$@ IMAGE_RESOLUTION=$(picture_resolution_chip_final) IMAGE_WIRES=1 \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash $(FLOW_DIR)/lib/picture.tcl \
	  > $(METAL_CHIP)/final.picture.log 2>&1 || { tail -n 3 $(METAL_CHIP)/final.picture.log; exit 1; }
