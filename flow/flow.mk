# FLOW SETTINGS
FLOW_BUILD     ?= build
CORE_PERIOD_PS ?= 1250
CONE_BLOCKS    ?=
RTL_FILES      ?= $(sort $(wildcard rtl/*.sv))
YOSYS          ?= yosys
OPENROAD       ?= openroad -no_init -no_splash -threads 4 -exit

FLOW_LIB := $(addprefix flow/lib/,platform.tcl database.tcl report.tcl check.tcl layout.tcl scan.tcl scan_stitch.tcl modes.tcl)
LIB_CACHE := $(FLOW_BUILD)/platform/lib

export FLOW_HOME FLOW_BUILD CORE_PERIOD_PS RTL_FILES LIB_CACHE

.PHONY: FORCE

# A stamp is rewritten only when the content of its inputs or its settings changes,
# so a stage runs again after an edit and never after a mere touch or checkout.
define content_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(1)"; } > $@.new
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

runs/$(1)_place.png: $$($(1)_DIR)/3_place.odb flow/lib/image.tcl
	$$($(1)_ENV) QT_QPA_PLATFORM=offscreen $$(OPENROAD) -log $$($(1)_DIR)/logs/image.log flow/lib/image.tcl

.PHONY: $(2)-synth $(2)-floorplan $(2)-place $(2)-image $(2)-clean
$(2)-synth: $$($(1)_DIR)/1_synth.v
$(2)-floorplan: $$($(1)_DIR)/2_floorplan.odb
$(2)-place: $$($(1)_DIR)/3_place.odb
$(2)-image: runs/$(1)_place.png
$(2)-clean:
	rm -rf $$($(1)_DIR)
endef

# SLICE
sched_slice_PARAMETERS = $(if $(CONE_BLOCKS),CONE_BLOCKS $(CONE_BLOCKS))
$(eval $(call level_rules,sched_slice,slice,))

# The top reads the slice as a macro, by the views written from the placed slice.
SLICE_ABSTRACT := $(sched_slice_DIR)/abstract
SLICE_VIEWS := $(SLICE_ABSTRACT)/sched_slice.lef $(foreach corner,slow typical fast,$(SLICE_ABSTRACT)/sched_slice_$(corner).lib)

$(SLICE_ABSTRACT)/sched_slice.lef: $(sched_slice_DIR)/3_place.odb flow/lib/abstract.tcl $(FLOW_LIB) flow/sched_slice/func.sdc
	@mkdir -p $(SLICE_ABSTRACT)
	$(sched_slice_ENV) VIEW=lef $(OPENROAD) -log $(sched_slice_DIR)/logs/abstract_lef.log flow/lib/abstract.tcl

$(SLICE_ABSTRACT)/sched_slice_%.lib: $(sched_slice_DIR)/3_place.odb flow/lib/abstract.tcl $(FLOW_LIB) flow/sched_slice/func.sdc
	@mkdir -p $(SLICE_ABSTRACT)
	$(sched_slice_ENV) VIEW=$* $(OPENROAD) -log $(sched_slice_DIR)/logs/abstract_$*.log flow/lib/abstract.tcl

.PHONY: slice-abstract
slice-abstract: $(SLICE_VIEWS)

# TOP
sched_top_PARAMETERS =
$(eval $(call level_rules,sched_top,top,$(SLICE_VIEWS)))
