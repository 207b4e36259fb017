CHECKS_DIR := $(FLOW_BUILD)/checks
CHECK_FLOORPLAN = $(OPENROAD) scripts/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-selftest four-state four-state-final four-state-selftest

# FLOORPLAN AND SCAN TARGETS
# The top is checked once it has been placed.
check-floorplan: $(sched_slice_DIR)/3_place.odb
	@status=0; \
	LEVEL=sched_slice $(CHECK_FLOORPLAN) || status=1; \
	if [ -f $(sched_top_DIR)/3_place.odb ]; then \
	    LEVEL=sched_top $(CHECK_FLOORPLAN) || status=1; \
	else \
	    echo "check-floorplan: $(sched_top_DIR)/3_place.odb not built, top not checked"; \
	fi; \
	exit $$status

# Each case must make the check fail with the line named on its "# Expected:" line.
check-floorplan-selftest: $(sched_slice_DIR)/3_place.odb
	@status=0; \
	for case in tests/cases/floorplan_*.tcl; do \
	    scripts/expect_failure.sh $$case $(CHECKS_DIR)/$$(basename $$case .tcl).log \
	        env LEVEL=sched_slice CHECK_CASE=$$case $(CHECK_FLOORPLAN) || status=1; \
	done; \
	exit $$status

# FOUR-STATE RESET
four-state:
	scripts/four_state.sh

four-state-final:
	FOUR_STATE_FINAL=1 scripts/four_state.sh

four-state-selftest:
	@scripts/expect_failure.sh tests/cases/four_state_unreset.sv $(CHECKS_DIR)/four_state_unreset.log \
	    scripts/four_state.sh unreset tests/cases/four_state_unreset.sv rtl/sched_reset_sync.sv
