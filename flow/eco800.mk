# 800 MHZ REVISION
# Timing rounds on the frozen revision's final databases, which ECO800_FROZEN holds in a folder
# for each level. Every output goes to FLOW_BUILD/LEVEL_800.
ECO800_FROZEN    ?= $(FLOW_BUILD)
ECO800_PERIOD_PS := 1250
ECO800_STAGE     := 7_eco1
ECO800_JOBS      ?= 4
ECO800_LIB       := flow/lib/eco_round.tcl flow/lib/clock_tree.tcl $(FLOW_LIB)
ECO_COUNT         = $(OPENROAD) scripts/eco_count.tcl

# ROUND OF ONE LEVEL
# $(1) level, $(2) target prefix, $(3) extra inputs of the round, $(4) extra environment
define eco800_rules
$(1)_800_DIR := $(FLOW_BUILD)/$(1)_800
$(1)_800_START := $(ECO800_FROZEN)/$(1)
$(1)_800_ENV = LEVEL=$(1) BUILD_DIR=$$($(1)_800_DIR) CORE_PERIOD_PS=$(ECO800_PERIOD_PS) \
	ECO_STAGE=$(ECO800_STAGE) $(4)

$$($(1)_800_DIR)/$(ECO800_STAGE).stamp: $$($(1)_800_START)/final.odb $$($(1)_800_START)/final.spef \
		$$($(1)_800_START)/reports/5_route_drc.rpt $(ECO800_LIB) $$($(1)_SETUP) flow/$(1)/clock.tcl \
		flow/$(1)/eco_800.tcl $$($(1)_SDC) $(3) FORCE
	$$(call content_stamp,period=$(ECO800_PERIOD_PS))

$$($(1)_800_DIR)/$(ECO800_STAGE).odb: $$($(1)_800_DIR)/$(ECO800_STAGE).stamp
	@mkdir -p $$($(1)_800_DIR)/logs
	$$($(1)_800_ENV) ECO_INPUT=$$($(1)_800_START) ECO_MARKERS=$$($(1)_800_START)/reports/5_route_drc.rpt \
		$$(OPENROAD) -log $$($(1)_800_DIR)/logs/$(ECO800_STAGE).log flow/lib/eco_round.tcl

$$($(1)_800_DIR)/final.odb: $$($(1)_800_DIR)/$(ECO800_STAGE).odb flow/lib/eco_final.tcl flow/lib/spef.tcl flow/lib/modes.tcl \
		flow/$(1)/eco_800.tcl $(3)
	$$($(1)_800_ENV) $$(OPENROAD) -log $$($(1)_800_DIR)/logs/8_final.log flow/lib/eco_final.tcl
	$$($(1)_800_ENV) STAGE=final $$(OPENROAD) -log $$($(1)_800_DIR)/logs/8_final_shift.log flow/lib/modes.tcl \
		|| { rm -f $$@; exit 1; }

# Written by the final stage; the empty recipe as in the frozen flow's rule, so that a GDS made in
# the same make run follows them.
$$($(1)_800_DIR)/final.def $$($(1)_800_DIR)/final.v $$($(1)_800_DIR)/final.spef: $$($(1)_800_DIR)/final.odb ;

$$($(1)_800_DIR)/final_%.sdc: $$($(1)_800_DIR)/final.odb $$($(1)_800_DIR)/final.spef flow/lib/constraints.tcl \
		flow/$(1)/%.sdc
	$$($(1)_800_ENV) MODE=$$* $$(OPENROAD) -log $$($(1)_800_DIR)/logs/constraints_$$*.log flow/lib/constraints.tcl

.PHONY: $(2)-800-eco $(2)-800-final $(2)-800-clean
$(2)-800-eco: $$($(1)_800_DIR)/$(ECO800_STAGE).odb
$(2)-800-final: $$($(1)_800_DIR)/final.odb
$(2)-800-clean:
	rm -rf $$($(1)_800_DIR)
endef

# SLICE
$(eval $(call eco800_rules,sched_slice,slice,,))

# The top reads the slice's Liberty from the slice's round, each corner written in a session of its
# own. The slice's outline and pins are frozen, so its LEF must come out as the frozen one.
SLICE_800_ABSTRACT := $(sched_slice_800_DIR)/abstract
SLICE_800_VIEWS := $(SLICE_800_ABSTRACT)/sched_slice.lef \
	$(foreach corner,slow typical fast,$(SLICE_800_ABSTRACT)/sched_slice_$(corner).lib) \
	$(foreach corner,slow typical fast,$(SLICE_800_ABSTRACT)/sched_slice_$(corner).latency)
SLICE_FROZEN_LEF := $(ECO800_FROZEN)/sched_slice/abstract/sched_slice.lef

$(SLICE_800_ABSTRACT)/sched_slice.lef: $(sched_slice_800_DIR)/final.odb $(SLICE_FROZEN_LEF) flow/lib/abstract.tcl \
		$(FLOW_LIB)
	@mkdir -p $(SLICE_800_ABSTRACT)
	$(sched_slice_800_ENV) VIEW=lef $(OPENROAD) -log $(sched_slice_800_DIR)/logs/abstract_lef.log flow/lib/abstract.tcl
	@cmp -s $@ $(SLICE_FROZEN_LEF) || { diff $(SLICE_FROZEN_LEF) $@ | head -20; rm -f $@; \
	    echo "$@ differs from the frozen $(SLICE_FROZEN_LEF)"; exit 1; }

$(SLICE_800_ABSTRACT)/sched_slice_%.lib: $(sched_slice_800_DIR)/final.odb $(sched_slice_800_DIR)/final.spef \
		flow/lib/abstract.tcl $(FLOW_LIB) flow/sched_slice/func.sdc $(sched_slice_SETUP) $(wildcard flow/sched_slice/views.tcl)
	@mkdir -p $(SLICE_800_ABSTRACT)
	$(sched_slice_800_ENV) VIEW=$* $(OPENROAD) -log $(sched_slice_800_DIR)/logs/abstract_$*.log flow/lib/abstract.tcl

$(SLICE_800_ABSTRACT)/sched_slice_%.latency: $(SLICE_800_ABSTRACT)/sched_slice_%.lib
	@test -f $@ || { echo "$@ was not written with $<"; exit 1; }

# TOP
$(eval $(call eco800_rules,sched_top,top,$(SLICE_800_VIEWS),SLICE_VIEWS=$(SLICE_800_ABSTRACT)))

# GDS STREAM
$(sched_slice_800_DIR)/final.gds: $(sched_slice_800_DIR)/final.def flow/lib/gds.py
	$(GDS_STREAM) --def $< --top sched_slice --out $@ \
		--lef $(TECH_LEF) $(CELL_LEFS) $(sched_slice_MACRO_LEFS) \
		--gds $(CELL_GDS)

$(sched_top_800_DIR)/final.gds: $(sched_top_800_DIR)/final.def $(sched_slice_800_DIR)/final.gds \
		$(SLICE_800_ABSTRACT)/sched_slice.lef flow/lib/gds.py
	$(GDS_STREAM) --def $< --top sched_top --out $@ \
		--lef $(TECH_LEF) $(CELL_LEFS) $(sched_top_MACRO_LEFS) $(SLICE_800_ABSTRACT)/sched_slice.lef \
		--gds $(CELL_GDS) $(sched_slice_800_DIR)/final.gds

# HAND-OFF VIEWS
# The top's views are written from its round as the frozen revision's are, each Liberty corner in
# a session of its own; the top's LEF must come out as the frozen one.
TOP_800_ABSTRACT := $(sched_top_800_DIR)/abstract
TOP_800_VIEWS := $(TOP_800_ABSTRACT)/sched_top.lef $(foreach corner,slow typical fast,$(TOP_800_ABSTRACT)/sched_top_$(corner).lib)
TOP_FROZEN_LEF := $(ECO800_FROZEN)/sched_top/abstract/sched_top.lef
HANDOFF_800 := $(FLOW_BUILD)/handoff_800

$(TOP_800_ABSTRACT)/sched_top.lef: $(sched_top_800_DIR)/final.odb $(TOP_FROZEN_LEF) flow/lib/abstract.tcl $(FLOW_LIB)
	@mkdir -p $(TOP_800_ABSTRACT)
	$(sched_top_800_ENV) VIEW=lef $(OPENROAD) -log $(sched_top_800_DIR)/logs/abstract_lef.log flow/lib/abstract.tcl
	@cmp -s $@ $(TOP_FROZEN_LEF) || { diff $(TOP_FROZEN_LEF) $@ | head -20; rm -f $@; \
	    echo "$@ differs from the frozen $(TOP_FROZEN_LEF)"; exit 1; }

$(TOP_800_ABSTRACT)/sched_top_%.lib: $(sched_top_800_DIR)/final.odb $(sched_top_800_DIR)/final.spef \
		flow/lib/abstract.tcl $(FLOW_LIB) flow/sched_top/func.sdc $(sched_top_SETUP) $(wildcard flow/sched_top/views.tcl) \
		$(SLICE_800_VIEWS)
	@mkdir -p $(TOP_800_ABSTRACT)
	$(sched_top_800_ENV) VIEW=$* $(OPENROAD) -log $(sched_top_800_DIR)/logs/abstract_$*.log flow/lib/abstract.tcl

.PHONY: handoff-800
handoff-800: $(sched_slice_800_DIR)/final.gds $(sched_top_800_DIR)/final.gds $(SLICE_800_VIEWS) $(TOP_800_VIEWS) \
		$(foreach level,sched_slice sched_top,$(foreach mode,func shift,$($(level)_800_DIR)/final_$(mode).sdc))
	@mkdir -p $(HANDOFF_800)
	for level in sched_slice sched_top; do \
	    dir=$(FLOW_BUILD)/$${level}_800; \
	    cp $$dir/final.gds $(HANDOFF_800)/$$level.gds; \
	    cp $$dir/final.v $(HANDOFF_800)/$$level.v; \
	    cp $$dir/final.spef $(HANDOFF_800)/$$level.spef; \
	    cp $$dir/abstract/$$level.lef $$dir/abstract/$${level}_*.lib $(HANDOFF_800)/; \
	    for mode in func shift; do cp $$dir/final_$$mode.sdc $(HANDOFF_800)/$${level}_$$mode.sdc; done; \
	done

# LEVELS
.PHONY: slice-800 slice-800-abstract top-800 eco800
slice-800: $(sched_slice_800_DIR)/final.gds $(SLICE_800_VIEWS) \
	$(foreach mode,func shift,$(sched_slice_800_DIR)/final_$(mode).sdc)
slice-800-abstract: $(SLICE_800_VIEWS)
top-800: $(sched_top_800_DIR)/final.gds $(foreach mode,func shift,$(sched_top_800_DIR)/final_$(mode).sdc)
eco800: slice-800 top-800 handoff-800

# TOUCHED INSTANCES
# The final files are no prerequisites here, so these targets never start a round. The script
# fails on a missing database instead.
.PHONY: eco800-count eco800-count-selftest
eco800-count:
	@status=0; \
	LEVEL=sched_slice DATABASE=$(sched_slice_800_DIR)/final.odb \
	    FROZEN_DATABASE=$(ECO800_FROZEN)/sched_slice/final.odb $(ECO_COUNT) || status=1; \
	LEVEL=sched_top DATABASE=$(sched_top_800_DIR)/final.odb \
	    FROZEN_DATABASE=$(ECO800_FROZEN)/sched_top/final.odb \
	    SLICE_DATABASE=$(sched_slice_800_DIR)/final.odb $(ECO_COUNT) || status=1; \
	exit $$status

# Each case names its level on a "# Level:" line and is run on that level's frozen database.
eco800-count-selftest:
	@status=0; \
	for case in tests/cases/eco_count_*.tcl; do \
	    level=$$(sed -n 's/^# Level: //p' $$case); \
	    scripts/expect_failure.sh $$case $(CHECKS_DIR)/$$(basename $$case .tcl).log \
	        env LEVEL=$$level CHECK_CASE=$$case DATABASE=$(ECO800_FROZEN)/$$level/final.odb \
	        FROZEN_DATABASE=$(ECO800_FROZEN)/$$level/final.odb $(ECO_COUNT) || status=1; \
	done; \
	exit $$status

# SIGN-OFF
# The slice first, since the top's run looks for the slice's passing run. Every step runs, and the
# target fails where one fails.
ECO800_SIGNOFF_VARS = -D eco_build=$(FLOW_BUILD) -D frozen_build=$(ECO800_FROZEN)
# `make signoff` passes --release here.
SIGNOFF_RUN_FLAGS ?=

.PHONY: eco800-signoff
eco800-signoff: eco800
	@status=0; \
	$(MAKE) eco800-count eco800-count-selftest || status=1; \
	$(SIGNOFF) run signoff/sched_slice_800.toml $(ECO800_SIGNOFF_VARS) $(SIGNOFF_RUN_FLAGS) -j $(ECO800_JOBS) || status=1; \
	$(SIGNOFF) run signoff/sched_top_800.toml $(ECO800_SIGNOFF_VARS) $(SIGNOFF_RUN_FLAGS) -j $(ECO800_JOBS) || status=1; \
	if [ $$status -ne 0 ]; then echo "eco800-signoff: a check failed"; fi; \
	exit $$status
