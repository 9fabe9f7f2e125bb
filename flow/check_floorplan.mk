# the floorplan checks on the placed DEFs and on copies with one fault each, which must fail
CHECK_FLOORPLAN_TEST := $(BUILD_DIR)/tests/check_floorplan

.PHONY: test-check-floorplan
test-check-floorplan: $(BUILD_DIR)/frontend/place.odb $(BUILD_DIR)/chip/place.odb
	@status=0; \
	for level in frontend chip; do \
	  FLOW_DIR=$(FLOW_DIR) BUILD_DIR=$(BUILD_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	  FRONTEND_REPORT=$(CHECK_FLOORPLAN_TEST)/frontend/good.rpt \
	  $(PYTHON) tests/cases/check_floorplan/cases.py $$level $(BUILD_DIR)/$$level/place.def \
	    $(CHECK_FLOORPLAN_TEST)/$$level --openroad "$(OPENROAD) -exit -no_splash" || status=1; \
	done; \
	exit $$status
