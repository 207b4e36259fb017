SHELL := /bin/bash
SIGNOFF ?= signoff
CI_OUT ?= build/ci

include flow/flow.mk
include scripts/checks.mk
include scripts/scan.mk
include scripts/targets.mk

.PHONY: all ci ci-function ci-flow bench

all: slice-place top-place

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
