SHELL := /bin/bash

OPENROAD ?= openroad
YOSYS ?= yosys
THREADS ?= 8
RUN_OPENROAD = $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)
STAGE = flow/stage.sh
FLOW_COMMON = flow/platform.tcl flow/common.tcl

.PHONY: help
help:
	@echo "physical flow: synth-slice place-slice abstract-slice synth-top place-top ci-flow"
	@echo "stages: synth floorplan scan pdn global-place place, each as STAGE-slice or STAGE-top"
	@echo "cleaning: clean-dcn_slice clean-nickeline_dcn"

# physical flow, one set of stages a level
# Each stage runs through flow/stage.sh, which redoes it only when the content of its inputs changed.
define level_flow
$(1)_RTL = $$(shell tclsh flow/sources.tcl $(1))
$(1)_FILES = $(FLOW_COMMON) flow/$(1)/setup.tcl $(4)
$(1)_SDC = constraints/$(1)_func.sdc

.PHONY: synth-$(2) floorplan-$(2) scan-$(2) pdn-$(2) global-place-$(2) place-$(2) cts-$(2) global-route-$(2) route-$(2) repair-route-$(2) close-$(2) final-$(2) gds-$(2) image-$(2) clean-$(1)

synth-$(2):
	LEVEL=$(1) $(STAGE) build/$(1)/1_synth.v flow/synth.tcl flow/platform.tcl flow/$(1)/setup.tcl \
	  $$($(1)_RTL) -- $(YOSYS) -c flow/synth.tcl

floorplan-$(2): synth-$(2) $(3)
	LEVEL=$(1) $(STAGE) build/$(1)/2_floorplan.odb flow/floorplan.tcl flow/$(1)/floorplan.tcl $$($(1)_FILES) \
	  $$($(1)_SDC) build/$(1)/1_synth.v -- $(RUN_OPENROAD) flow/floorplan.tcl

scan-$(2): floorplan-$(2)
	LEVEL=$(1) $(STAGE) build/$(1)/3_scan.odb flow/scan_swap.tcl $$($(1)_FILES) \
	  build/$(1)/2_floorplan.odb build/$(1)/1_synth.v -- $(RUN_OPENROAD) flow/scan_swap.tcl

pdn-$(2): scan-$(2)
	LEVEL=$(1) $(STAGE) build/$(1)/4_pdn.odb flow/pdn.tcl $$(wildcard flow/$(1)/grid.tcl) $$($(1)_FILES) \
	  build/$(1)/3_scan.odb -- $(RUN_OPENROAD) flow/pdn.tcl

global-place-$(2): pdn-$(2)
	LEVEL=$(1) $(STAGE) build/$(1)/5_1_global_place.odb flow/global_place.tcl flow/scan_stitch.tcl $$($(1)_FILES) \
	  $$($(1)_SDC) build/$(1)/4_pdn.odb -- $(RUN_OPENROAD) flow/global_place.tcl

place-$(2): global-place-$(2)
	LEVEL=$(1) $(STAGE) build/$(1)/5_place.odb flow/place.tcl $$(wildcard flow/$(1)/place_repair.tcl) $$($(1)_FILES) \
	  $$($(1)_SDC) build/$(1)/5_1_global_place.odb -- $(RUN_OPENROAD) flow/place.tcl

cts-$(2): place-$(2)
	LEVEL=$(1) $(STAGE) build/$(1)/6_1_cts.odb flow/cts.tcl flow/scan_reorder.tcl flow/$(1)/clock.tcl $$(wildcard flow/$(1)/trunk*.tcl) $$($(1)_FILES) \
	  $$($(1)_SDC) build/$(1)/5_place.odb -- $(RUN_OPENROAD) flow/cts.tcl

global-route-$(2): cts-$(2)
	LEVEL=$(1) $(STAGE) build/$(1)/6_2_global_route.odb flow/global_route.tcl $$($(1)_FILES) \
	  $$($(1)_SDC) build/$(1)/6_1_cts.odb -- $(RUN_OPENROAD) flow/global_route.tcl

route-$(2): global-route-$(2)
	LEVEL=$(1) $(STAGE) build/$(1)/6_3_route.odb flow/detail_route.tcl $$($(1)_FILES) \
	  build/$(1)/6_2_global_route.odb -- $(RUN_OPENROAD) flow/detail_route.tcl

repair-route-$(2): route-$(2)
	LEVEL=$(1) $(STAGE) build/$(1)/6_4_repair.odb flow/repair_route.tcl $$(wildcard flow/$(1)/route_repair.tcl) $$($(1)_FILES) \
	  $$($(1)_SDC) build/$(1)/6_3_route.odb -- $(RUN_OPENROAD) flow/repair_route.tcl

close-$(2): repair-route-$(2)
	LEVEL=$(1) $(STAGE) build/$(1)/6_5_close.odb flow/close.tcl $$($(1)_FILES) \
	  $$($(1)_SDC) build/$(1)/6_4_repair.odb -- \
	  sh -c '$(RUN_OPENROAD) flow/close.tcl && CLOSE_APPLY=1 $(RUN_OPENROAD) flow/close.tcl'

final-$(2): close-$(2)
	LEVEL=$(1) $(STAGE) build/$(1)/6_final.odb flow/final.tcl $$($(1)_FILES) \
	  $$($(1)_SDC) build/$(1)/6_5_close.odb -- $(RUN_OPENROAD) flow/final.tcl

gds-$(2): final-$(2)
	$(STAGE) build/$(1)/6_final.gds flow/gds.sh build/$(1)/6_final.def $(5) -- flow/gds.sh $(1) $(5)

image-$(2): place-$(2)
	LEVEL=$(1) $(STAGE) build/$(1)/placed.png flow/image.tcl flow/image.py $$($(1)_FILES) \
	  build/$(1)/5_place.odb -- $(RUN_OPENROAD) flow/image.tcl
	cp build/$(1)/placed.png runs/$(1)_placed.png

clean-$(1):
	rm -rf build/$(1)
endef

SLICE_VIEWS = build/dcn_slice/dcn_slice.lef build/dcn_slice/dcn_slice_slow.lib build/dcn_slice/dcn_slice_typical.lib \
  build/dcn_slice/dcn_slice_fast.lib
SLICE_LAYOUT = build/dcn_slice/dcn_slice.lef build/dcn_slice/6_final.gds

$(eval $(call level_flow,dcn_slice,slice,,))
$(eval $(call level_flow,nickeline_dcn,top,abstract-slice gds-slice,$(SLICE_VIEWS),$(SLICE_LAYOUT)))

# hardened slice views for the top
.PHONY: abstract-slice
abstract-slice: final-slice
	for corner in slow typical fast; do \
	  CORNER=$$corner LEVEL=dcn_slice $(STAGE) build/dcn_slice/dcn_slice_$$corner.lib flow/abstract.tcl $(dcn_slice_FILES) \
	    $(dcn_slice_SDC) build/dcn_slice/6_final.odb build/dcn_slice/6_final.spef -- $(RUN_OPENROAD) flow/abstract.tcl || exit 1; \
	done

# continuous integration
# The slice through global placement, with the checks of every stage on the way.
.PHONY: ci-flow
ci-flow: global-place-slice

# sign-off, CI and models
-include mk/*.mk
