# Top level flow
# Include after tools/tools.mk and flow/flow.mk.

# Slice views, one corner a session, from the slice's latest database: the routed one once it exists
SLICE_DB ?= $(firstword $(wildcard build/ack_slice/6_final.odb) build/ack_slice/3_place.odb)
SLICE_VIEWS := build/ack_slice/views
SLICE_VIEW_ENV = LEVEL=ack_slice BUILD_DIR=$(SLICE_VIEWS) SLICE_DB=$(SLICE_DB) SLICE_SDC=constraints/ack_slice_func.sdc \
  VIEWS_DIR=$(SLICE_VIEWS) MACRO_LEFS="$(ack_slice_MACRO_LEFS)" MACRO_LIBS="$(ack_slice_MACRO_LIBS)"

$(SLICE_VIEWS)/stamp: $(SLICE_DB) FORCE
	@$(call stamp,$(SLICE_DB) flow/ack_slice/views.tcl constraints/ack_slice_func.sdc,$(LIBS) $(ack_slice_MACRO_LIBS))

$(SLICE_VIEWS)/ack_slice_%.lib: $(SLICE_VIEWS)/stamp
	@rm -f $@
	@$(call logged,$(SLICE_VIEWS)/logs/views_$*.log,env $(SLICE_VIEW_ENV) VIEW_CORNER=$* $(PNR_RUN) flow/ack_slice/views.tcl)

$(SLICE_VIEWS)/ack_slice.lef: $(SLICE_VIEWS)/ack_slice_SS.lib

.PHONY: slice-views
slice-views: $(SLICE_VIEWS)/ack_slice.lef $(SLICE_VIEWS)/ack_slice_TT.lib $(SLICE_VIEWS)/ack_slice_FF.lib

# Top's own RTL; the slices come in as macros from their views
ack_coalescer_JSON := design.json
ack_coalescer_RTL := rtl/common/ack_pkg.sv rtl/common/ack_clock_gate.sv rtl/top/ack_top_pkg.sv $(filter-out %_pkg.sv,$(sort $(wildcard rtl/top/*.sv)))
ack_coalescer_MACRO_LEFS := $(abspath $(SLICE_VIEWS)/ack_slice.lef)
ack_coalescer_MACRO_LIBS := $(abspath $(SLICE_VIEWS)/ack_slice_SS.lib)

# The slices' GDS holds their cells, and their SRAMs stay black boxes
SLICE_GDS := build/ack_slice/6_final.gds
ack_coalescer_GDS_FILES := $(CELL_GDS) $(SLICE_GDS)
ack_coalescer_BLACK_BOXES := $(ack_slice_MACROS)
$(eval $(call level_flow,ack_coalescer))

# Every corner's view follows the slice database that the top was synthesized against, because a
# call that remade only the slow view left the others from another database
build/ack_coalescer/stamps/synth: $(SLICE_VIEWS)/ack_slice_SS.lib $(SLICE_VIEWS)/ack_slice_TT.lib $(SLICE_VIEWS)/ack_slice_FF.lib
build/ack_coalescer/stamps/floorplan: $(SLICE_VIEWS)/ack_slice.lef
build/ack_coalescer/equiv.pass: export EQUIV_RULES = control_rule: off

# Floorplan and scan targets of each placed level
CHECK_RUN = openroad -no_splash -exit

.PHONY: check-floorplan-ack_slice check-floorplan-ack_coalescer test-check-floorplan
check-floorplan-ack_slice: build/ack_slice/3_place.odb
	@$(call logged,build/ack_slice/logs/check_floorplan.log,env $(ack_slice_ENV) \
	  FLOORPLAN_LEVEL=ack_slice FLOORPLAN_DEF=build/ack_slice/3_place.def FLOORPLAN_SCAN=1 \
	  $(CHECK_RUN) scripts/check_floorplan.tcl)

check-floorplan-ack_coalescer: build/ack_coalescer/3_place.odb
	@$(call logged,build/ack_coalescer/logs/check_floorplan.log,env $(ack_coalescer_ENV) \
	  FLOORPLAN_LEVEL=ack_coalescer FLOORPLAN_DEF=build/ack_coalescer/3_place.def FLOORPLAN_SCAN=1 \
	  $(CHECK_RUN) scripts/check_floorplan.tcl)

# Show that the check rejects a top whose east slices are not mirrored
test-check-floorplan:
	@mkdir -p build/tests
	@if env MACRO_LEFS=tests/cases/ack_slice_outline.lef FLOORPLAN_LEVEL=ack_coalescer \
	    FLOORPLAN_DEF=tests/cases/floorplan_mirror_missing.def \
	    $(CHECK_RUN) scripts/check_floorplan.tcl > build/tests/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan: passed a top with an unmirrored slice"; exit 1; fi
	@grep -q '^FAIL orientation' build/tests/check_floorplan_bad.log || \
	  { echo "check_floorplan: failed, but not on orientation"; exit 1; }
	@echo "check_floorplan: rejects the unmirrored slice as it should"

# Show that the stages' scan check rejects a chain whose shift inputs were swapped
.PHONY: test-scan-sources
test-scan-sources: build/ack_coalescer/4_cts.odb
	@$(call logged,build/ack_coalescer/tests/scan_sources_swapped.log,env $(ack_coalescer_ENV) \
	  $(PNR_RUN) tests/cases/scan_sources_swapped.tcl)

# Small picture of the routed top for the README, committed with this rule as its generator.
# It is redrawn only on request, because the release runs must leave the checkout clean.
.PHONY: readme-picture
readme-picture: doc/images/ack_coalescer.png
doc/images/ack_coalescer.png: build/ack_coalescer/6_final.odb flow/lib/picture.tcl
	@mkdir -p $(@D)
	@$(call logged,build/ack_coalescer/logs/doc_picture.log,env $(ack_coalescer_ENV) \
	  DEF=build/ack_coalescer/6_final.def IMAGE=$@ IMAGE_WIDTH=1000 $(PICTURE_RUN) flow/lib/picture.tcl)
