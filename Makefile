SHELL := /bin/bash
SIGNOFF ?= signoff
CI_OUT ?= build/ci

# Yosys 0.69 runs opt_clean on a thread pool. On the flattened top, as the mutants check reads
# it, one run dropped the write port of one slice's map bank (the check's run with no mutant then
# failed), another stopped inside opt_clean, and a repeat of the same script kept the port. With
# one thread the result is the same each time, and the flow's synthesized netlists are unchanged
# (both levels compared). Every Yosys run from make, the sign-off command's included, has it.
export YOSYS_MAX_THREADS := 1

include flow/flow.mk
include scripts/checks.mk
include scripts/scan.mk
include scripts/targets.mk
include scripts/ir_map.mk
include flow/eco800.mk

.PHONY: all ci ci-function ci-flow bench signoff own-checks own-checks-800

# Every level to GDS, with the slice's views that chip integration takes.
all: handoff

# CONTINUOUS INTEGRATION
# The function checks run first and alone, so that the bench's time is not stretched by the flow.
ci:
	$(MAKE) ci-function
	$(MAKE) ci-flow
	@echo "ci: all checks passed"

ci-function:
	$(SIGNOFF) run signoff/sched_top.toml --only lock,design,bench,mutants,coverage -j 8 --out $(CI_OUT)/sched_top.function
	$(SIGNOFF) run signoff/sched_slice.toml --only lock,design,bench,mutants,coverage -j 8 --out $(CI_OUT)/sched_slice.function

ci-flow: slice-place top-synth
	$(SIGNOFF) run signoff/sched_slice.toml --early $(sched_slice_DIR)/3_place.odb --out $(CI_OUT)/sched_slice.early
	$(SIGNOFF) run signoff/sched_top.toml --early $(sched_top_DIR)/1_synth.v --out $(CI_OUT)/sched_top.early
	$(MAKE) check-floorplan check-floorplan-selftest

bench:
	$(SIGNOFF) run signoff/sched_top.toml --only design,bench -j 4 --out build/bench/signoff

# SIGN-OFF
# Every level from its sources to GDS, the sign-off command on each level (the slice first,
# since the top's run looks for the slice's passing run), and the project's own checks; then the
# same for the 800 MHz revision: its rounds, its sign-off runs and count, and its own checks.
# Every step runs, and the target fails where one fails.
# The sign-off runs here are release runs: every check runs, and nothing may stand open on a
# pending list.
SIGNOFF_RELEASE ?= --release
signoff: all
	@status=0; \
	$(SIGNOFF) run signoff/sched_slice.toml $(SIGNOFF_RELEASE) -j 8 || status=1; \
	$(SIGNOFF) run signoff/sched_top.toml $(SIGNOFF_RELEASE) -j 8 || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) eco800-signoff SIGNOFF_RUN_FLAGS='$(SIGNOFF_RELEASE)' || status=1; \
	$(MAKE) own-checks-800 || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: a check failed"; fi; \
	exit $$status

own-checks:
	@status=0; \
	for target in scan-shift-final scan-shift-selftest four-state-final four-state-selftest \
	        flat-timing flat-timing-selftest check-targets check-targets-selftest \
	        check-floorplan check-floorplan-selftest gds-selftest; do \
	    $(MAKE) $$target || { echo "own-checks: $$target failed"; status=1; }; \
	done; \
	exit $$status

# The 800 MHz revision's own checks: the checks of the final files on its level folders at its
# period, with logs, figures, reports and scan builds in folders of their own, and its
# touched-instance count. The rounds keep the frozen placement and its chains and write no chain
# report, so the scan shift takes the frozen revision's; the floorplan check and the selftests,
# on the frozen placement and bad inputs, are the frozen revision's. The RTL and synthesized
# netlists are the frozen revision's too, so the four-state check runs the final netlists alone.
# Each level's shift runs on its own, so that a failing slice does not keep the top from running.
OWN_CHECKS_800_VARS = CHECK_SLICE_DIR=$(sched_slice_800_DIR) CHECK_TOP_DIR=$(sched_top_800_DIR) \
	CHECK_PERIOD_PS=$(ECO800_PERIOD_PS) CHECKS_DIR=$(FLOW_BUILD)/checks_800 SCAN_BUILD=$(FLOW_BUILD)/scan_800 \
	CHECK_SLICE_CHAINS=$(ECO800_FROZEN)/sched_slice/reports/scan_chains.txt \
	CHECK_TOP_CHAINS=$(ECO800_FROZEN)/sched_top/reports/scan_chains.txt \
	SCAN_FINAL_PREREQUISITES= FOUR_STATE_FINAL=only

own-checks-800:
	@status=0; \
	for target in scan-shift-final-slice scan-shift-final-top four-state-final flat-timing check-targets; do \
	    $(MAKE) $$target $(OWN_CHECKS_800_VARS) || { echo "own-checks-800: $$target failed"; status=1; }; \
	done; \
	$(MAKE) eco800-count || { echo "own-checks-800: eco800-count failed"; status=1; }; \
	exit $$status
