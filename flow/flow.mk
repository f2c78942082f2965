# ==============================================================================
# flow.mk
# Implementation stages of rmap_slice and rmap_top
# ==============================================================================

NUM_THREADS ?= 8
# Threads of each level's stages. The stage hash holds the command line, so a
# level built with another count is built again.
THREADS_rmap_slice ?= $(NUM_THREADS)
THREADS_rmap_top   ?= 12
FLOW_BUILD  ?= build
KIT_DIR     ?= build/kit/asap7
YOSYS       ?= yosys
OPENROAD    ?= openroad

# ------------------------------------------------------------------------------
# Inputs of each level
# ------------------------------------------------------------------------------

RTL_rmap_slice      ?= $(sort $(wildcard rtl/common/*.v rtl/slice/*.v))
RTL_rmap_top        ?= $(sort $(wildcard rtl/common/*.v rtl/top/*.v))
BLACKBOX_rmap_slice ?=
BLACKBOX_rmap_top   ?= rtl/slice/rmap_slice.v
SDC_rmap_slice      ?= constraints/rmap_slice.flow.sdc
SDC_rmap_top        ?= constraints/rmap_top.flow.sdc

# The top is placed against views of the slice from this stage until a
# routed slice exists.
SLICE_VIEW_STAGE    ?= place
SLICE_VIEWS         := $(FLOW_BUILD)/rmap_slice/views
VIEWS_rmap_slice    :=
VIEWS_rmap_top      := $(SLICE_VIEWS)/rmap_slice.lef $(SLICE_VIEWS)/rmap_slice_SS.lib \
                       $(SLICE_VIEWS)/rmap_slice_FF.lib $(SLICE_VIEWS)/rmap_slice_TT.lib
NEEDS_rmap_slice    :=
CTS_EXTRA_rmap_slice :=
CTS_EXTRA_rmap_top  := flow/lib/scan.tcl
# Global routing during repair (flow/lib/grt.tcl)
GRT_REPAIR_ROUTE_rmap_slice := incremental
GRT_REPAIR_ROUTE_rmap_top   := setup
GRT_SETUP_OPTIONS_rmap_slice :=
GRT_SETUP_OPTIONS_rmap_top   := -skip_buffer_removal
NEEDS_rmap_top      := views-rmap_slice
GDS_rmap_slice      :=
GDS_rmap_top        := $(FLOW_BUILD)/rmap_slice/final.gds

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------

FLOW_STAGE := flow/lib/stage.sh
KIT_STAMP  := $(KIT_DIR).stamp

.PHONY: kit
kit:
	@$(FLOW_STAGE) $(KIT_STAMP) $(KIT_DIR).log flow/kit/setup_platform.sh -- \
	  env FLOW_HOME=$(FLOW_HOME) flow/kit/setup_platform.sh $(KIT_DIR)

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

flow_env = FLOW_DIR=flow KIT_DIR=$(KIT_DIR) LEVEL=$(1) BUILD_DIR=$(FLOW_BUILD)/$(1) \
  NUM_THREADS=$(THREADS_$(1)) SDC_FILE=$(SDC_$(1)) ABSTRACT_DIR=$(SLICE_VIEWS) \
  FLOW_BUILD_DIR=$(FLOW_BUILD) TMPDIR=/tmp

flow_tcl = flow/lib/kit.tcl flow/lib/open.tcl flow/$(1)/setup.tcl $(KIT_STAMP)

# $(1) level, $(2) stage, $(3) stage before, $(4) input, $(5) output, $(6) scripts,
# $(7) settings of this stage alone
define flow_openroad
.PHONY: $(2)-$(1)
$(2)-$(1): $(3)-$(1) $(NEEDS_$(1))
	@$$(FLOW_STAGE) $$(FLOW_BUILD)/$(1)/$(5) $$(FLOW_BUILD)/$(1)/logs/$(2).log \
	  $$(FLOW_BUILD)/$(1)/$(4) $$(SDC_$(1)) $$(VIEWS_$(1)) $$(call flow_tcl,$(1)) $(6) -- \
	  env $$(call flow_env,$(1)) $(7) $$(OPENROAD) -exit -no_init -threads $$(THREADS_$(1)) flow/lib/$(2).tcl
endef

define flow_level
.PHONY: synth-$(1)
synth-$(1): kit
	@$$(FLOW_STAGE) $$(FLOW_BUILD)/$(1)/synth.v $$(FLOW_BUILD)/$(1)/logs/synth.log \
	  $$(RTL_$(1)) $$(BLACKBOX_$(1)) flow/lib/synth.tcl $$(call flow_tcl,$(1)) -- \
	  env $$(call flow_env,$(1)) RTL_FILES="$$(RTL_$(1))" BLACKBOX_FILES="$$(BLACKBOX_$(1))" \
	  $$(YOSYS) -c flow/lib/synth.tcl

$(call flow_openroad,$(1),floorplan,synth,synth.v,floorplan.odb,flow/lib/floorplan.tcl flow/lib/scan.tcl flow/lib/pins.tcl flow/$(1)/floorplan.tcl)
$(call flow_openroad,$(1),place,floorplan,floorplan.odb,place.odb,flow/lib/place.tcl flow/lib/scan.tcl flow/lib/pins.tcl flow/lib/report_place.tcl)
$(call flow_openroad,$(1),cts,place,place.odb,cts.odb,flow/lib/cts.tcl flow/$(1)/clock.tcl flow/lib/report_place.tcl $(CTS_EXTRA_$(1)))
$(call flow_openroad,$(1),grt,cts,cts.odb,grt.odb,flow/lib/grt.tcl flow/lib/report_place.tcl,GRT_REPAIR_ROUTE=$(GRT_REPAIR_ROUTE_$(1)) GRT_SETUP_OPTIONS="$(GRT_SETUP_OPTIONS_$(1))")
$(call flow_openroad,$(1),drt,grt,grt.odb,route.odb,flow/lib/drt.tcl)
$(call flow_openroad,$(1),eco,drt,route.odb,eco.odb,flow/lib/eco.tcl flow/lib/extract.tcl flow/$(1)/eco.tcl)
$(call flow_openroad,$(1),finish,eco,eco.odb,final.odb,flow/lib/finish.tcl flow/lib/stream.py $(GDS_$(1)))

.PHONY: report-$(1)
report-$(1): place-$(1)
	env $$(call flow_env,$(1)) ODB=$$(FLOW_BUILD)/$(1)/place.odb \
	  $$(OPENROAD) -exit -no_init flow/lib/report_place.tcl

.PHONY: clean-$(1)
clean-$(1):
	rm -rf $$(FLOW_BUILD)/$(1)
endef

$(foreach level,rmap_slice rmap_top,$(eval $(call flow_level,$(level))))

# ------------------------------------------------------------------------------
# Slice views for the top
# ------------------------------------------------------------------------------

# One session for each corner, so that no view takes another corner's
# clock-to-output.
# The top's GDS takes the slice's, which needs SLICE_VIEW_STAGE=final.
finish-rmap_top: finish-rmap_slice

# The final stage's database is final.odb, made by the finish target.
.PHONY: final-rmap_slice
final-rmap_slice: finish-rmap_slice

.PHONY: views-rmap_slice
views-rmap_slice: $(SLICE_VIEW_STAGE)-rmap_slice
	@$(FLOW_STAGE) $(SLICE_VIEWS)/rmap_slice.lef $(FLOW_BUILD)/rmap_slice/logs/views.log \
	  $(FLOW_BUILD)/rmap_slice/$(SLICE_VIEW_STAGE).odb $(SDC_rmap_slice) \
	  $(call flow_tcl,rmap_slice) flow/lib/views.tcl flow/lib/view_sdc.tcl flow/lib/views.sh -- \
	  env $(call flow_env,rmap_slice) VIEW_STAGE=$(SLICE_VIEW_STAGE) \
	  flow/lib/views.sh $(OPENROAD) $(THREADS_rmap_slice)

# ------------------------------------------------------------------------------
# Layout picture of a stage, PICTURE_STAGE (default place)
# ------------------------------------------------------------------------------

PICTURE_STAGE ?= place

.PHONY: picture-rmap_slice picture-rmap_top
picture-rmap_slice picture-rmap_top: picture-%:
	env ODB=$(FLOW_BUILD)/$*/$(PICTURE_STAGE).odb BOXES=$(FLOW_BUILD)/$*/reports/$(PICTURE_STAGE).boxes \
	  $(OPENROAD) -exit -no_init flow/lib/picture_boxes.tcl > $(FLOW_BUILD)/$*/logs/picture.log 2>&1
	klayout -zz -rd boxes=$(FLOW_BUILD)/$*/reports/$(PICTURE_STAGE).boxes \
	  -rd out=$(FLOW_BUILD)/$*/reports/$(PICTURE_STAGE).png -r flow/lib/picture.py
