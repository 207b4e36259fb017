# FLOW SETTINGS
FLOW_BUILD     ?= build
CORE_PERIOD_PS ?= 1300
CONE_BLOCKS    ?=
RTL_FILES      ?= $(sort $(wildcard rtl/*.sv))
# Every tool run adds its wall time to STAGE_TIMES.
STAGE_TIMES    ?= $(FLOW_BUILD)/stage_times.log
STAGE_TIMER    := scripts/stage_time.sh $(STAGE_TIMES)
YOSYS          ?= $(STAGE_TIMER) yosys
OPENROAD       ?= $(STAGE_TIMER) openroad -no_init -no_splash -threads 4 -exit

FLOW_LIB := $(addprefix flow/lib/,platform.tcl database.tcl report.tcl check.tcl layout.tcl scan.tcl scan_stitch.tcl modes.tcl)
LIB_CACHE := $(FLOW_BUILD)/platform/lib

export FLOW_HOME FLOW_BUILD CORE_PERIOD_PS RTL_FILES LIB_CACHE

.PHONY: FORCE

# A stamp is rewritten only when the content of its inputs, its settings or the host routines'
# setting changes, so a stage runs again after an edit and never after a mere touch or checkout.
define content_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(1)"; echo "$$GLIBC_TUNABLES"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# STAGES OF ONE LEVEL
# $(1) level, $(2) target prefix, $(3) extra inputs of the floorplan and later stages
define level_rules
$(1)_DIR := $(FLOW_BUILD)/$(1)
$(1)_ENV = LEVEL=$(1) BUILD_DIR=$$($(1)_DIR) RTL_PARAMETERS="$$($(1)_PARAMETERS)"
$(1)_SETUP := flow/$(1)/setup.tcl
$(1)_SDC := flow/$(1)/func.sdc flow/$(1)/shift.sdc

$$($(1)_DIR)/1_synth.stamp: $$(RTL_FILES) flow/lib/synth.tcl flow/lib/platform.tcl $$($(1)_SETUP) FORCE
	$$(call content_stamp,period=$$(CORE_PERIOD_PS) parameters=$$($(1)_PARAMETERS))

$$($(1)_DIR)/1_synth.v: $$($(1)_DIR)/1_synth.stamp
	@mkdir -p $$($(1)_DIR)/logs
	$$($(1)_ENV) $$(YOSYS) -q -l $$($(1)_DIR)/logs/1_synth.log -c flow/lib/synth.tcl

$$($(1)_DIR)/2_floorplan.stamp: $$($(1)_DIR)/1_synth.v flow/lib/floorplan.tcl $$(FLOW_LIB) $$($(1)_SETUP) \
		flow/$(1)/floorplan.tcl $$($(1)_SDC) $(3) FORCE
	$$(call content_stamp,period=$$(CORE_PERIOD_PS))

$$($(1)_DIR)/2_floorplan.odb: $$($(1)_DIR)/2_floorplan.stamp
	$$($(1)_ENV) $$(OPENROAD) -log $$($(1)_DIR)/logs/2_floorplan.log flow/lib/floorplan.tcl
	$$($(1)_ENV) STAGE=2_floorplan $$(OPENROAD) -log $$($(1)_DIR)/logs/2_floorplan_shift.log flow/lib/modes.tcl \
		|| { rm -f $$@; exit 1; }

$$($(1)_DIR)/3_place.stamp: $$($(1)_DIR)/2_floorplan.odb flow/lib/place.tcl $$(FLOW_LIB) $$($(1)_SETUP) \
		$$($(1)_SDC) $(3) FORCE
	$$(call content_stamp,period=$$(CORE_PERIOD_PS))

$$($(1)_DIR)/3_place.odb: $$($(1)_DIR)/3_place.stamp
	$$($(1)_ENV) $$(OPENROAD) -log $$($(1)_DIR)/logs/3_place.log flow/lib/place.tcl
	$$($(1)_ENV) STAGE=3_place $$(OPENROAD) -log $$($(1)_DIR)/logs/3_place_shift.log flow/lib/modes.tcl \
		|| { rm -f $$@; exit 1; }

$$($(1)_DIR)/4_cts.stamp: $$($(1)_DIR)/3_place.odb flow/lib/cts.tcl flow/lib/clock_tree.tcl $$(FLOW_LIB) \
		$$($(1)_SETUP) flow/$(1)/clock.tcl $$(wildcard flow/$(1)/clock_trunk.tcl) $$($(1)_SDC) $(3) FORCE
	$$(call content_stamp,period=$$(CORE_PERIOD_PS))

$$($(1)_DIR)/4_cts.odb: $$($(1)_DIR)/4_cts.stamp
	$$($(1)_ENV) $$(OPENROAD) -log $$($(1)_DIR)/logs/4_cts.log flow/lib/cts.tcl

$$($(1)_DIR)/5_global_route.stamp: $$($(1)_DIR)/4_cts.odb flow/lib/global_route.tcl flow/lib/clock_tree.tcl \
		$$(FLOW_LIB) $$($(1)_SETUP) flow/$(1)/clock.tcl $$($(1)_SDC) $(3) FORCE
	$$(call content_stamp,period=$$(CORE_PERIOD_PS))

$$($(1)_DIR)/5_global_route.odb: $$($(1)_DIR)/5_global_route.stamp
	$$($(1)_ENV) $$(OPENROAD) -log $$($(1)_DIR)/logs/5_global_route.log flow/lib/global_route.tcl

$$($(1)_DIR)/5_route.stamp: $$($(1)_DIR)/5_global_route.odb flow/lib/detail_route.tcl $$(FLOW_LIB) \
		$$($(1)_SETUP) flow/$(1)/clock.tcl FORCE
	$$(call content_stamp,period=$$(CORE_PERIOD_PS))

$$($(1)_DIR)/5_route.odb: $$($(1)_DIR)/5_route.stamp
	$$($(1)_ENV) $$(OPENROAD) -log $$($(1)_DIR)/logs/5_route.log flow/lib/detail_route.tcl

# The detailed route's marker report, which the 800 MHz round reads, is written by the stage; the
# empty recipe lets make plan the round from an empty build folder.
$$($(1)_DIR)/reports/5_route_drc.rpt: $$($(1)_DIR)/5_route.odb ;

$$($(1)_DIR)/5_route.spef: $$($(1)_DIR)/5_route.odb flow/lib/extract.tcl flow/lib/spef.tcl
	$$($(1)_ENV) STAGE=5_route $$(OPENROAD) -log $$($(1)_DIR)/logs/5_route_extract.log flow/lib/extract.tcl

$$($(1)_DIR)/5_eco.stamp: $$($(1)_DIR)/5_route.odb $$($(1)_DIR)/5_route.spef flow/lib/eco.tcl $$(wildcard flow/$(1)/eco.tcl) flow/lib/clock_tree.tcl $$(FLOW_LIB) \
		$$($(1)_SETUP) flow/$(1)/clock.tcl $$(if $$(wildcard flow/$(1)/final_vt.tcl),flow/lib/thresholds.tcl flow/$(1)/final_vt.tcl) \
		$$($(1)_SDC) $(3) FORCE
	$$(call content_stamp,period=$$(CORE_PERIOD_PS))

$$($(1)_DIR)/5_eco.odb: $$($(1)_DIR)/5_eco.stamp
	$$($(1)_ENV) $$(OPENROAD) -log $$($(1)_DIR)/logs/5_eco.log flow/lib/eco.tcl

# The last hold repair reads the ECO stage's own routed wires, extracted in a session of their own.
$$($(1)_DIR)/5_eco.spef: $$($(1)_DIR)/5_eco.odb flow/lib/extract.tcl flow/lib/spef.tcl
	$$($(1)_ENV) STAGE=5_eco $$(OPENROAD) -log $$($(1)_DIR)/logs/5_eco_extract.log flow/lib/extract.tcl

$$($(1)_DIR)/5_hold.stamp: $$($(1)_DIR)/5_eco.odb $$($(1)_DIR)/5_eco.spef flow/lib/hold_fix.tcl flow/lib/clock_tree.tcl \
		$$(FLOW_LIB) $$($(1)_SETUP) flow/$(1)/clock.tcl $$($(1)_SDC) $(3) FORCE
	$$(call content_stamp,period=$$(CORE_PERIOD_PS))

# Where the stage changes nothing, its database is a copy that keeps the ECO stage's file date, so
# it is touched to count as newer than its stamp.
$$($(1)_DIR)/5_hold.odb: $$($(1)_DIR)/5_hold.stamp
	$$($(1)_ENV) $$(OPENROAD) -log $$($(1)_DIR)/logs/5_hold.log flow/lib/hold_fix.tcl
	@touch $$@

$$($(1)_DIR)/6_final.stamp: $$($(1)_DIR)/5_hold.odb flow/lib/final.tcl flow/lib/spef.tcl flow/lib/clock_tree.tcl $$(FLOW_LIB) \
		$$($(1)_SETUP) flow/$(1)/clock.tcl flow/lib/thresholds.tcl $$(wildcard flow/$(1)/final_vt.tcl) $$($(1)_SDC) $(3) FORCE
	$$(call content_stamp,period=$$(CORE_PERIOD_PS))

$$($(1)_DIR)/final.odb: $$($(1)_DIR)/6_final.stamp
	$$($(1)_ENV) $$(OPENROAD) -log $$($(1)_DIR)/logs/6_final.log flow/lib/final.tcl
	$$($(1)_ENV) STAGE=final $$(OPENROAD) -log $$($(1)_DIR)/logs/6_final_shift.log flow/lib/modes.tcl \
		|| { rm -f $$@; exit 1; }

# The final stage writes these files too. The empty recipe makes make look at their dates again
# once the stage has run: with no recipe, it kept the dates from before, and a GDS made in the
# same make run stayed the old one (the 800 MHz slice round of the frozen slice run 6).
$$($(1)_DIR)/final.def $$($(1)_DIR)/final.v $$($(1)_DIR)/final.spef: $$($(1)_DIR)/final.odb ;

runs/$(1)_place.png: $$($(1)_DIR)/3_place.odb flow/lib/image.tcl
	$$($(1)_ENV) QT_QPA_PLATFORM=offscreen $$(OPENROAD) -log $$($(1)_DIR)/logs/image.log flow/lib/image.tcl

runs/$(1)_routed.png: $$($(1)_DIR)/final.odb flow/lib/image.tcl
	$$($(1)_ENV) IMAGE_STAGE=final IMAGE_FILE=$$@ QT_QPA_PLATFORM=offscreen $$(OPENROAD) \
		-log $$($(1)_DIR)/logs/image_routed.log flow/lib/image.tcl

.PHONY: $(2)-synth $(2)-floorplan $(2)-place $(2)-cts $(2)-global-route $(2)-route $(2)-eco $(2)-hold $(2)-final $(2)-image $(2)-clean
$(2)-synth: $$($(1)_DIR)/1_synth.v
$(2)-floorplan: $$($(1)_DIR)/2_floorplan.odb
$(2)-place: $$($(1)_DIR)/3_place.odb
$(2)-cts: $$($(1)_DIR)/4_cts.odb
$(2)-global-route: $$($(1)_DIR)/5_global_route.odb
$(2)-route: $$($(1)_DIR)/5_route.odb
$(2)-eco: $$($(1)_DIR)/5_eco.odb
$(2)-hold: $$($(1)_DIR)/5_hold.odb
$(2)-final: $$($(1)_DIR)/final.odb
$(2)-image: runs/$(1)_place.png runs/$(1)_routed.png
$(2)-clean:
	rm -rf $$($(1)_DIR)
endef

# SLICE
sched_slice_PARAMETERS = $(if $(CONE_BLOCKS),CONE_BLOCKS $(CONE_BLOCKS))
$(eval $(call level_rules,sched_slice,slice,))

# The top reads the slice as a macro, by the views written from the routed slice.
SLICE_ABSTRACT := $(sched_slice_DIR)/abstract
SLICE_VIEWS := $(SLICE_ABSTRACT)/sched_slice.lef $(foreach corner,slow typical fast,$(SLICE_ABSTRACT)/sched_slice_$(corner).lib) \
	$(foreach corner,slow typical fast,$(SLICE_ABSTRACT)/sched_slice_$(corner).latency)

$(SLICE_ABSTRACT)/sched_slice.lef: $(sched_slice_DIR)/final.odb flow/lib/abstract.tcl $(FLOW_LIB) flow/sched_slice/func.sdc
	@mkdir -p $(SLICE_ABSTRACT)
	$(sched_slice_ENV) VIEW=lef $(OPENROAD) -log $(sched_slice_DIR)/logs/abstract_lef.log flow/lib/abstract.tcl

$(SLICE_ABSTRACT)/sched_slice_%.lib: $(sched_slice_DIR)/final.odb $(sched_slice_DIR)/final.spef flow/lib/abstract.tcl $(FLOW_LIB) flow/sched_slice/func.sdc \
		$(sched_slice_SETUP) $(wildcard flow/sched_slice/views.tcl)
	@mkdir -p $(SLICE_ABSTRACT)
	$(sched_slice_ENV) VIEW=$* $(OPENROAD) -log $(sched_slice_DIR)/logs/abstract_$*.log flow/lib/abstract.tcl

# Each Liberty session also writes the slice's mean register latency at its corner.
$(SLICE_ABSTRACT)/sched_slice_%.latency: $(SLICE_ABSTRACT)/sched_slice_%.lib
	@test -f $@ || { echo "$@ was not written with $<"; exit 1; }

.PHONY: slice-abstract
slice-abstract: $(SLICE_VIEWS)

# TOP
sched_top_PARAMETERS =
$(eval $(call level_rules,sched_top,top,$(SLICE_VIEWS)))

# GDS STREAM
# Timing repair can place any threshold, so the cell views of all three are read.
# The macro lists repeat those of each level's setup.tcl. A macro left out here stops the stream.
PYTHON_EXE   ?= python3
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
GDS_STREAM   := $(STAGE_TIMER) $(PYTHON_EXE) flow/lib/gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt
TECH_LEF     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS    := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS     := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

sched_slice_MACRO_LEFS := $(foreach macro,fakeram7_64x256 fakeram7_128x64 fakeram7_64x28,$(PLATFORM_DIR)/lef/$(macro).lef)
sched_top_MACRO_LEFS := $(foreach macro,fakeram_32x46 fakeram_256x64,$(PLATFORM_DIR)/lef/$(macro).lef)

$(sched_slice_DIR)/final.gds: $(sched_slice_DIR)/final.def flow/lib/gds.py
	$(GDS_STREAM) --def $< --top sched_slice --out $@ \
		--lef $(TECH_LEF) $(CELL_LEFS) $(sched_slice_MACRO_LEFS) \
		--gds $(CELL_GDS)

# The slices are streamed from the slice's own GDS, in place of the abstract read with the DEF.
$(sched_top_DIR)/final.gds: $(sched_top_DIR)/final.def $(sched_slice_DIR)/final.gds $(SLICE_ABSTRACT)/sched_slice.lef \
		flow/lib/gds.py
	$(GDS_STREAM) --def $< --top sched_top --out $@ \
		--lef $(TECH_LEF) $(CELL_LEFS) $(sched_top_MACRO_LEFS) $(SLICE_ABSTRACT)/sched_slice.lef \
		--gds $(CELL_GDS) $(sched_slice_DIR)/final.gds

# Each case must stop the stream with the line named on its "# Expected:" line and leave no file.
# The cases are streamed without the SLVT cell GDS.
GDS_CHECKS := $(FLOW_BUILD)/checks

.PHONY: slice-gds top-gds gds-selftest
slice-gds: $(sched_slice_DIR)/final.gds
top-gds: $(sched_top_DIR)/final.gds

gds-selftest:
	@status=0; \
	for case in tests/cases/gds_*.def; do \
	    name=$$(basename $$case .def); \
	    rm -f $(GDS_CHECKS)/$$name.gds; \
	    scripts/expect_failure.sh $$case $(GDS_CHECKS)/$$name.log \
	        $(GDS_STREAM) --def $$case --top $$name --out $(GDS_CHECKS)/$$name.gds --lef $(TECH_LEF) $(CELL_LEFS) \
	        --gds $(filter-out %_SL_220121a.gds,$(CELL_GDS)) || status=1; \
	    if [ -e $(GDS_CHECKS)/$$name.gds ]; then echo "FAIL $$case: $(GDS_CHECKS)/$$name.gds was written"; status=1; fi; \
	done; \
	exit $$status

# HAND-OFF VIEWS
# The top's views are written as the slice's are, and the constraints of each mode from the routed level.
TOP_ABSTRACT := $(sched_top_DIR)/abstract
TOP_VIEWS := $(TOP_ABSTRACT)/sched_top.lef $(foreach corner,slow typical fast,$(TOP_ABSTRACT)/sched_top_$(corner).lib)
HANDOFF := $(FLOW_BUILD)/handoff

$(TOP_ABSTRACT)/sched_top.lef: $(sched_top_DIR)/final.odb flow/lib/abstract.tcl $(FLOW_LIB) flow/sched_top/func.sdc
	@mkdir -p $(TOP_ABSTRACT)
	$(sched_top_ENV) VIEW=lef $(OPENROAD) -log $(sched_top_DIR)/logs/abstract_lef.log flow/lib/abstract.tcl

$(TOP_ABSTRACT)/sched_top_%.lib: $(sched_top_DIR)/final.odb $(sched_top_DIR)/final.spef flow/lib/abstract.tcl $(FLOW_LIB) \
		flow/sched_top/func.sdc $(sched_top_SETUP) $(wildcard flow/sched_top/views.tcl)
	@mkdir -p $(TOP_ABSTRACT)
	$(sched_top_ENV) VIEW=$* $(OPENROAD) -log $(sched_top_DIR)/logs/abstract_$*.log flow/lib/abstract.tcl

$(sched_slice_DIR)/final_%.sdc: $(sched_slice_DIR)/final.odb $(sched_slice_DIR)/final.spef flow/lib/constraints.tcl \
		flow/sched_slice/%.sdc
	$(sched_slice_ENV) MODE=$* $(OPENROAD) -log $(sched_slice_DIR)/logs/constraints_$*.log flow/lib/constraints.tcl

$(sched_top_DIR)/final_%.sdc: $(sched_top_DIR)/final.odb $(sched_top_DIR)/final.spef flow/lib/constraints.tcl \
		flow/sched_top/%.sdc
	$(sched_top_ENV) MODE=$* $(OPENROAD) -log $(sched_top_DIR)/logs/constraints_$*.log flow/lib/constraints.tcl

.PHONY: handoff
handoff: $(sched_slice_DIR)/final.gds $(sched_top_DIR)/final.gds $(SLICE_VIEWS) $(TOP_VIEWS) \
		$(foreach level,sched_slice sched_top,$(foreach mode,func shift,$($(level)_DIR)/final_$(mode).sdc))
	@mkdir -p $(HANDOFF)
	for level in sched_slice sched_top; do \
	    dir=$(FLOW_BUILD)/$$level; \
	    cp $$dir/final.gds $(HANDOFF)/$$level.gds; \
	    cp $$dir/final.v $(HANDOFF)/$$level.v; \
	    cp $$dir/final.spef $(HANDOFF)/$$level.spef; \
	    cp $$dir/abstract/$$level.lef $$dir/abstract/$${level}_*.lib $(HANDOFF)/; \
	    for mode in func shift; do cp $$dir/final_$$mode.sdc $(HANDOFF)/$${level}_$$mode.sdc; done; \
	done
