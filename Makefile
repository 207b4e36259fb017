SHELL := /bin/bash
SIGNOFF ?= signoff
CI_OUT ?= build/ci

# Yosys 0.69 runs opt_clean on a thread pool. On the flattened top, as the mutants check reads
# it, one run dropped the write port of one slice's map bank (the check's run with no mutant then
# failed), another stopped inside opt_clean, and a repeat of the same script kept the port. With
# one thread the result is the same each time, and the flow's synthesized netlists are unchanged
# (both levels compared). Every Yosys run from make, the sign-off command's included, has it.
export YOSYS_MAX_THREADS := 1

# glibc picks its string and maths routines by the host's instruction set, and the tools' results
# follow that choice. On a host with AVX-512 the slice's clock tree stage read setup +2.47 ps, and
# with AVX-512 masked +2.26 ps, which is what the stage gave on the hosts that built slice run 6.
# Every tool run from make, the sign-off command's included, therefore takes the routines without
# AVX-512, AVX2 or FMA, so that a stage repeats on any host of the kind.
export GLIBC_TUNABLES := glibc.cpu.hwcaps=-AVX512F,-AVX512VL,-AVX512BW,-AVX512DQ,-AVX512CD,-AVX2,-FMA,-FMA4

include flow/flow.mk
include scripts/checks.mk
include scripts/scan.mk
include scripts/targets.mk
include scripts/ir_map.mk
include scripts/view_check.mk
include scripts/reset_paths.mk
include scripts/exception_endpoints.mk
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
	$(MAKE) reset-paths-synth reset-paths-selftest
	$(MAKE) check-floorplan check-floorplan-selftest

bench:
	$(SIGNOFF) run signoff/sched_top.toml --only design,bench -j 4 --out build/bench/signoff

# SIGN-OFF
# Every level from its sources to GDS, the sign-off command on each level, and the project's own
# checks, for both revisions. Each step is a target of its own, so that make runs independent work
# side by side: the slice's round and sign-off beside the top's flow, then the top's round beside
# the top's sign-off and own checks. make runs three at a time, each stage on its pinned threads.
# A step writes its exit status and never stops the others, so every step runs and the target
# fails where one failed. The sign-off runs are release runs: every check runs, and
# nothing may stand open on a pending list.
SIGNOFF_RELEASE ?= --release
SIGNOFF_STATUS := $(FLOW_BUILD)/signoff_status
SIGNOFF_STEPS := sched_top_800 sched_top own-checks-800 own-checks sched_slice_800 sched_slice
SIGNOFF_STEP = @mkdir -p $(SIGNOFF_STATUS); { $(1); echo $$? > $@; } 2>&1 | tee $(SIGNOFF_STATUS)/$(@F).log
SIGNOFF_TIMED = $(STAGE_TIMER) $(SIGNOFF) run

signoff:
	@rm -rf $(SIGNOFF_STATUS)
	-$(MAKE) -k -j3 $(addprefix $(SIGNOFF_STATUS)/,$(SIGNOFF_STEPS))
	@status=0; \
	for step in $(SIGNOFF_STEPS); do \
	    result=$$(cat $(SIGNOFF_STATUS)/$$step 2>/dev/null); \
	    if [ "$$result" != 0 ]; then echo "signoff: $$step failed (status '$$result')"; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "signoff: every step passed"; fi; \
	exit $$status

# The top's runs look for the slice's passing run of the same revision, so each waits for it.
$(SIGNOFF_STATUS)/sched_slice: $(sched_slice_DIR)/final.gds $(SLICE_VIEWS) FORCE
	$(call SIGNOFF_STEP,$(SIGNOFF_TIMED) signoff/sched_slice.toml $(SIGNOFF_RELEASE) -j 3)

$(SIGNOFF_STATUS)/sched_top: all $(SIGNOFF_STATUS)/sched_slice FORCE
	$(call SIGNOFF_STEP,$(SIGNOFF_TIMED) signoff/sched_top.toml $(SIGNOFF_RELEASE) -j 4)

$(SIGNOFF_STATUS)/own-checks: all FORCE
	$(call SIGNOFF_STEP,$(MAKE) own-checks)

$(SIGNOFF_STATUS)/sched_slice_800: slice-800 FORCE
	$(call SIGNOFF_STEP,$(SIGNOFF_TIMED) signoff/sched_slice_800.toml $(ECO800_SIGNOFF_VARS) $(SIGNOFF_RELEASE) -j 3)

$(SIGNOFF_STATUS)/sched_top_800: eco800 $(SIGNOFF_STATUS)/sched_slice_800 FORCE
	$(call SIGNOFF_STEP,$(SIGNOFF_TIMED) signoff/sched_top_800.toml $(ECO800_SIGNOFF_VARS) $(SIGNOFF_RELEASE) -j 8)

$(SIGNOFF_STATUS)/own-checks-800: eco800 all FORCE
	$(call SIGNOFF_STEP,$(MAKE) own-checks-800)

# One line a stage database (the SHA-256 of a DEF written from it) and a final GDS.
.PHONY: stage-checksums
stage-checksums:
	scripts/stage_checksums.sh $(FLOW_BUILD) $(FLOW_BUILD)/stage_checksums.txt

# Two builds' lists compared file by file, as a table; fails on any difference or missing file.
# The selftest must fail on a list whose final GDS checksum differs in its last digit.
CHECKSUMS_REFERENCE ?= $(FLOW_BUILD)/stage_checksums.txt
CHECKSUMS_OTHER ?=
CHECKSUMS_TABLE ?= $(FLOW_BUILD)/stage_checksums_compared.rst
.PHONY: compare-checksums compare-checksums-selftest
compare-checksums:
	@test -n "$(CHECKSUMS_OTHER)" || { echo "compare-checksums: set CHECKSUMS_OTHER to the other build's list"; exit 1; }
	scripts/compare_checksums.sh $(CHECKSUMS_REFERENCE) $(CHECKSUMS_OTHER) $(CHECKSUMS_TABLE)

compare-checksums-selftest:
	scripts/compare_checksums.sh tests/cases/checksums_reference.txt tests/cases/checksums_reference.txt /dev/null
	@if scripts/compare_checksums.sh tests/cases/checksums_reference.txt tests/cases/checksums_gds_changed.txt /dev/null; then \
	    echo "compare-checksums-selftest: a changed GDS checksum passed"; exit 1; \
	else echo "compare-checksums-selftest: the changed GDS checksum failed, as it must"; fi

own-checks:
	@status=0; \
	for target in scan-shift-final scan-shift-selftest four-state-final four-state-selftest \
	        flat-timing flat-timing-selftest check-targets check-targets-selftest \
	        check-floorplan check-floorplan-selftest gds-selftest view-check view-check-top view-check-selftest \
	        reset-paths reset-paths-selftest; do \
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
	for target in scan-shift-final-slice scan-shift-final-top four-state-final flat-timing check-targets \
	        view-check view-check-top reset-paths; do \
	    $(MAKE) $$target $(OWN_CHECKS_800_VARS) || { echo "own-checks-800: $$target failed"; status=1; }; \
	done; \
	for target in eco800-count eco800-count-selftest; do \
	    $(MAKE) $$target || { echo "own-checks-800: $$target failed"; status=1; }; \
	done; \
	exit $$status
