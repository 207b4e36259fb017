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
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	for case in tests/cases/floorplan_*.tcl; do \
	    log=$(CHECKS_DIR)/$$(basename $$case .tcl).log; \
	    expected=$$(sed -n 's/^# Expected: //p' $$case); \
	    if LEVEL=sched_slice CHECK_CASE=$$case $(CHECK_FLOORPLAN) > $$log 2>&1; then \
	        echo "FAIL $$case: the check passed"; \
	        status=1; \
	    elif [ -z "$$expected" ] || ! grep -qE -- "^$$expected" $$log; then \
	        echo "FAIL $$case: no line matching '$$expected' in $$log"; \
	        status=1; \
	    else \
	        echo "PASS $$case: $$(grep -m1 -E -- "^$$expected" $$log)"; \
	    fi; \
	done; \
	exit $$status

# FOUR-STATE RESET
four-state:
	scripts/four_state.sh

four-state-final:
	FOUR_STATE_FINAL=1 scripts/four_state.sh

four-state-selftest:
	@mkdir -p $(CHECKS_DIR)
	@case=tests/cases/four_state_unreset.sv; \
	log=$(CHECKS_DIR)/four_state_unreset.log; \
	expected=$$(sed -n 's|^// Expected: ||p' $$case); \
	if scripts/four_state.sh unreset $$case rtl/sched_reset_sync.sv > $$log 2>&1; then \
	    echo "FAIL $$case: the check passed"; \
	    exit 1; \
	elif [ -z "$$expected" ] || ! grep -qE -- "^$$expected" $$log; then \
	    echo "FAIL $$case: no line matching '$$expected' in $$log"; \
	    exit 1; \
	fi; \
	echo "PASS $$case: $$(grep -m1 -E -- "^$$expected" $$log)"
