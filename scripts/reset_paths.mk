RESET_PATHS = $(STA) scripts/reset_paths.tcl
RESET_PATHS_NETLIST ?= $(CHECK_TOP_DIR)/final.v

.PHONY: reset-paths reset-paths-synth reset-paths-selftest

# RESET SYNCHRONIZER OUTPUTS
# The netlist is no prerequisite, so the target never starts the flow. The script fails on a
# missing file instead.
reset-paths:
	@mkdir -p $(CHECKS_DIR)
	@log=$(CHECKS_DIR)/reset_paths_$(basename $(notdir $(RESET_PATHS_NETLIST))).log; \
	started=$$(date +%s); \
	RESET_PATHS_NETLIST=$(RESET_PATHS_NETLIST) $(RESET_PATHS) > $$log 2>&1; \
	result=$$?; \
	grep -E '^(PASS|FAIL|INFO) ' $$log; \
	echo "INFO reset paths: $$(( $$(date +%s) - started )) s, see $$log"; \
	if [ $$result -ne 0 ]; then \
	    grep -q '^reset_paths ' $$log || echo "FAIL reset paths: sta stopped with $$result, see $$log"; \
	    exit 1; \
	fi

# Continuous integration checks the synthesized top, as no layout is built there.
reset-paths-synth: $(sched_top_DIR)/1_synth.v
	$(MAKE) reset-paths RESET_PATHS_NETLIST=$<

# Each case is a top netlist on which the check must fail with the line named on its
# "// Expected:" line.
reset-paths-selftest:
	@status=0; \
	for case in tests/cases/reset_paths_*.v; do \
	    scripts/expect_failure.sh $$case $(CHECKS_DIR)/$$(basename $$case .v).log \
	        env RESET_PATHS_NETLIST=$$case $(RESET_PATHS) || status=1; \
	done; \
	exit $$status
