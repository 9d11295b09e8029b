# Physical flow
# Include after tools/tools.mk, then $(eval $(call level_flow,LEVEL)) for each level.
# A level needs flow/LEVEL/{setup,floorplan,place,detail}.tcl and constraints/LEVEL_func.sdc.

BUILD_ROOT ?= build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Kit views, RVT first so that flops and ties come from it
lib_set = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib
LIBS := $(call lib_set,RVT) $(call lib_set,LVT) $(call lib_set,SLVT)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Cells kept out of the netlist: small drives that crowd pin access, flops without a scan twin,
# latches, and flops in any threshold but RVT
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHL* DLL* \
  DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_L SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL
SYNTH_DONT_USE := $(DONT_USE) SDF*

# Cell layouts for the GDS, and the merge, which runs in KLayout
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_RUN = QT_QPA_PLATFORM=offscreen klayout -zz

export PLATFORM_DIR THREADS LIBS TECH_LEF CELL_LEFS DONT_USE

# Log a command with its exit code and run time: $(call logged,LOG,COMMAND)
logged = mkdir -p $(dir $(1)) && start=$$(date +%s) && \
  { { $(2); } 2>&1; echo $$? > $(1).rc; } | tee $(1); \
  rc=$$(cat $(1).rc); echo "flow: $(notdir $(1)) exit $$rc after $$(( $$(date +%s) - start )) s"; exit $$rc

# Rewrite a stamp only when its inputs' content or the settings change: $(call stamp,FILES,SETTINGS)
stamp = mkdir -p $(dir $@) && \
  new=$$( { echo '$(strip $(2))'; sha256sum $(1); } | sha256sum | cut -c1-64 ) && \
  if [ "$$new" != "$$(cat $@ 2>/dev/null)" ]; then echo $$new > $@; echo "flow: $(notdir $@) inputs changed"; fi

.PHONY: FORCE
FORCE:

define level_flow
$(1)_DIR := $(BUILD_ROOT)/$(1)
$(1)_SDC ?= constraints/$(1)_func.sdc
$(1)_MODE_SDCS ?= $$(wildcard constraints/$(1)_*.sdc)
$(1)_JSON ?= designs/$(1).json
$(1)_RTL ?= $$(shell python3 -c 'import json, sys; print(*(f for f in json.load(open(sys.argv[1]))["files"] if not f.startswith("tb/")))' $$($(1)_JSON) 2>/dev/null)
$(1)_RTL := $$($(1)_RTL)
$(1)_MACRO_LEFS ?= $$(foreach m,$$($(1)_MACROS),$$(PLATFORM_DIR)/lef/$$(m).lef)
$(1)_MACRO_LIBS ?= $$(foreach m,$$($(1)_MACROS),$$(PLATFORM_DIR)/lib/NLDM/$$(m).lib)
$(1)_GDS_FILES ?= $$(CELL_GDS)
$(1)_BLACK_BOXES ?= $$($(1)_MACROS)
$(1)_PLACE_SCRIPTS = $$(filter-out $$(foreach s,clock groute route eco balance finish views,flow/$(1)/$$(s).tcl),$$(wildcard flow/$(1)/*.tcl))
$(1)_ENV = LEVEL=$(1) BUILD_DIR=$$($(1)_DIR) SDC=$$($(1)_SDC) \
  MACRO_LEFS="$$($(1)_MACRO_LEFS)" MACRO_LIBS="$$($(1)_MACRO_LIBS)"

# Synthesis
$$($(1)_DIR)/stamps/synth: $$($(1)_RTL) $$($(1)_SDC) tools/synth.tcl FORCE
	@test -n "$$($(1)_RTL)" || { echo "flow: no RTL files for $(1) in $$($(1)_JSON)"; exit 1; }
	@$$(call stamp,$$($(1)_RTL) $$($(1)_SDC) tools/synth.tcl $$($(1)_MACRO_LIBS),$$(LIBS) $$($(1)_MACRO_LIBS) $$(SYNTH_DONT_USE))

$$($(1)_DIR)/1_synth.v: $$($(1)_DIR)/stamps/synth
	@rm -f $$@ && mkdir -p $$($(1)_DIR)/reports $$($(1)_DIR)/logs
	@$$(call logged,$$($(1)_DIR)/logs/1_synth.log,env TOP=$(1) OUT_DIR=$$($(1)_DIR) RTL_FILES="$$($(1)_RTL)" \
	  SDC=$$($(1)_SDC) SYNTH_LIBS="$$(LIBS) $$($(1)_MACRO_LIBS)" SYNTH_LEFS="$$(TECH_LEF) $$(CELL_LEFS)" \
	  DONT_USE="$$(SYNTH_DONT_USE)" $$(SYNTH_RUN))

# Floorplan, taps, power grid and scan flops
$$($(1)_DIR)/stamps/floorplan: $$($(1)_DIR)/1_synth.v FORCE
	@$$(call stamp,$$($(1)_DIR)/1_synth.v $$($(1)_SDC) flow/lib/common.tcl flow/$(1)/setup.tcl \
	  flow/$(1)/floorplan.tcl scripts/scan_swap.tcl $$($(1)_MACRO_LEFS) $$($(1)_PLACE_SCRIPTS),$$(LIBS) $$($(1)_MACRO_LEFS) $$(DONT_USE))

$$($(1)_DIR)/2_floorplan.odb: $$($(1)_DIR)/stamps/floorplan
	@rm -f $$@
	@$$(call logged,$$($(1)_DIR)/logs/2_floorplan.log,env $$($(1)_ENV) NETLIST=$$($(1)_DIR)/1_synth.v \
	  $$(PNR_RUN) flow/$(1)/floorplan.tcl)

# Global placement, scan chains and design repair
$$($(1)_DIR)/stamps/gplace: $$($(1)_DIR)/2_floorplan.odb FORCE
	@$$(call stamp,$$($(1)_DIR)/2_floorplan.odb $$($(1)_SDC) flow/lib/common.tcl flow/$(1)/setup.tcl \
	  flow/$(1)/place.tcl flow/lib/spares.tcl scripts/scan_stitch.tcl $$($(1)_PLACE_SCRIPTS),$$(DONT_USE))

$$($(1)_DIR)/3_1_gplace.odb: $$($(1)_DIR)/stamps/gplace
	@rm -f $$@
	@$$(call logged,$$($(1)_DIR)/logs/3_1_gplace.log,env $$($(1)_ENV) $$(PNR_RUN) flow/$(1)/place.tcl)

# Detailed placement
$$($(1)_DIR)/stamps/dplace: $$($(1)_DIR)/3_1_gplace.odb FORCE
	@$$(call stamp,$$($(1)_DIR)/3_1_gplace.odb $$($(1)_SDC) flow/lib/common.tcl flow/$(1)/setup.tcl \
	  flow/$(1)/detail.tcl flow/lib/spares.tcl $$($(1)_PLACE_SCRIPTS),$$(DONT_USE))

$$($(1)_DIR)/3_place.odb: $$($(1)_DIR)/stamps/dplace
	@rm -f $$@
	@$$(call logged,$$($(1)_DIR)/logs/3_place.log,env $$($(1)_ENV) $$(PNR_RUN) flow/$(1)/detail.tcl)

# Every mode's constraints read cleanly and cover every endpoint of the placed netlist
$(1)_MODE_PASSES := $$(patsubst constraints/%.sdc,$$($(1)_DIR)/modes/%.pass,$$($(1)_MODE_SDCS))
$$($(1)_DIR)/modes/%.pass: constraints/%.sdc $$($(1)_DIR)/3_1_gplace.odb flow/lib/check_mode.tcl
	@rm -f $$@
	@$$(call logged,$$($(1)_DIR)/logs/modes.$$*.log,env $$($(1)_ENV) STAGE=3_1_gplace MODE_SDC=$$< \
	  $$(PNR_RUN) flow/lib/check_mode.tcl)
	@mkdir -p $$(@D) && touch $$@

# Layout picture
$$($(1)_DIR)/place.png: $$($(1)_DIR)/3_place.odb flow/lib/picture.tcl
	@$$(call logged,$$($(1)_DIR)/logs/picture.log,env $$($(1)_ENV) DEF=$$($(1)_DIR)/3_place.def \
	  IMAGE=$$@ $$(PICTURE_RUN) flow/lib/picture.tcl)

# Equivalence of the placed netlist against the RTL
$$($(1)_DIR)/stamps/equiv: $$($(1)_DIR)/3_1_gplace.odb FORCE
	@$$(call stamp,$$($(1)_DIR)/3_1_gplace.v $$($(1)_RTL) tools/equiv.sh,$$(LIBS) $$($(1)_MACRO_LIBS))

$$($(1)_DIR)/equiv.pass: $$($(1)_DIR)/stamps/equiv
	@rm -f $$@
	@$$(call logged,$$($(1)_DIR)/logs/equiv.log,env RTL_FILES="$$($(1)_RTL)" MACRO_LIBS="$$($(1)_MACRO_LIBS)" \
	  STAGES=$$($(1)_DIR)/synth_stages $$(EQUIV_RUN) $(1) $$($(1)_DIR)/3_1_gplace.v $$($(1)_DIR)/equiv)
	@touch $$@

# Clock tree, and repair of setup at the slow corner and hold at both
$(1)_STAGE_INPUTS = $$($(1)_SDC) flow/lib/common.tcl flow/lib/stages.tcl flow/lib/spares.tcl flow/$(1)/setup.tcl \
  $$($(1)_PLACE_SCRIPTS) $$(PNR_HOOKS)

$$($(1)_DIR)/stamps/cts: $$($(1)_DIR)/3_place.odb FORCE
	@$$(call stamp,$$($(1)_DIR)/3_place.odb $$($(1)_STAGE_INPUTS) flow/$(1)/clock.tcl scripts/scan_order.tcl,$$(LIBS) $$(DONT_USE))

$$($(1)_DIR)/4_cts.odb: $$($(1)_DIR)/stamps/cts
	@rm -f $$@
	@$$(call logged,$$($(1)_DIR)/logs/4_cts.log,env $$($(1)_ENV) $$(PNR_RUN) flow/$(1)/clock.tcl)

# Global route and repair on its wires
$$($(1)_DIR)/stamps/groute: $$($(1)_DIR)/4_cts.odb FORCE
	@$$(call stamp,$$($(1)_DIR)/4_cts.odb $$($(1)_STAGE_INPUTS) flow/$(1)/groute.tcl,$$(LIBS) $$(DONT_USE))

$$($(1)_DIR)/5_1_grt.odb: $$($(1)_DIR)/stamps/groute
	@rm -f $$@
	@$$(call logged,$$($(1)_DIR)/logs/5_1_grt.log,env $$($(1)_ENV) $$(PNR_RUN) flow/$(1)/groute.tcl)

# Detailed route
$$($(1)_DIR)/stamps/route: $$($(1)_DIR)/5_1_grt.odb FORCE
	@$$(call stamp,$$($(1)_DIR)/5_1_grt.odb $$($(1)_STAGE_INPUTS) flow/$(1)/route.tcl,$$(LIBS) $$(DONT_USE))

$$($(1)_DIR)/5_route.odb: $$($(1)_DIR)/stamps/route
	@rm -f $$@
	@$$(call logged,$$($(1)_DIR)/logs/5_route.log,env $$($(1)_ENV) $$(PNR_RUN) flow/$(1)/route.tcl)

# Hold repair on the extracted routed layout, with an incremental route
$$($(1)_DIR)/stamps/eco: $$($(1)_DIR)/5_route.odb FORCE
	@$$(call stamp,$$($(1)_DIR)/5_route.odb $$($(1)_STAGE_INPUTS) flow/$(1)/eco.tcl $$(wildcard flow/$(1)/balance.tcl),$$(LIBS) $$(DONT_USE))

$$($(1)_DIR)/5_3_eco.odb: $$($(1)_DIR)/stamps/eco
	@rm -f $$@
	@$$(call logged,$$($(1)_DIR)/logs/5_3_eco.log,env $$($(1)_ENV) $$(PNR_RUN) flow/$(1)/eco.tcl)

# Fill, checks, the final database and DEF, and the netlist, from the ECO where the level has one
$(1)_ROUTED := $$($(1)_DIR)/$$(if $$(wildcard flow/$(1)/eco.tcl),5_3_eco,5_route).odb

$$($(1)_DIR)/stamps/final: $$($(1)_ROUTED) FORCE
	@$$(call stamp,$$($(1)_ROUTED) $$($(1)_STAGE_INPUTS) flow/$(1)/finish.tcl,$$(LIBS) $$(DONT_USE))

$$($(1)_DIR)/6_final.odb: $$($(1)_DIR)/stamps/final
	@rm -f $$@
	@$$(call logged,$$($(1)_DIR)/logs/6_final.log,env $$($(1)_ENV) $$(PNR_RUN) flow/$(1)/finish.tcl)

# GDS, with the kit's cells as instances and the macros as black boxes
$$($(1)_DIR)/6_final.gds: $$($(1)_DIR)/6_final.odb flow/lib/merge_gds.py $$($(1)_GDS_FILES)
	@rm -f $$@
	@$$(call logged,$$($(1)_DIR)/logs/6_gds.log,$$(GDS_RUN) -rd def_file=$$($(1)_DIR)/6_final.def \
	  -rd lef_files="$$(TECH_LEF) $$(CELL_LEFS) $$($(1)_MACRO_LEFS)" -rd gds_files="$$($(1)_GDS_FILES)" \
	  -rd black_boxes="$$($(1)_BLACK_BOXES)" -rd out_file=$$@ -r flow/lib/merge_gds.py)

# Final timing in each sign-off mode, with the flow's own timer setup
$(1)_MODE_TIMING := $$(patsubst constraints/$(1)_%.sdc,$$($(1)_DIR)/reports/6_final.mode_%.rows,$$($(1)_MODE_SDCS))
$$($(1)_DIR)/reports/6_final.mode_%.rows: $$($(1)_DIR)/6_final.odb constraints/$(1)_%.sdc flow/lib/mode_timing.tcl flow/lib/common.tcl
	@rm -f $$@
	@$$(call logged,$$($(1)_DIR)/logs/6_final.mode_$$*.log,env $$($(1)_ENV) MODE=$$* $$(PNR_RUN) flow/lib/mode_timing.tcl)

$$($(1)_DIR)/final.png: $$($(1)_DIR)/6_final.odb flow/lib/picture.tcl
	@$$(call logged,$$($(1)_DIR)/logs/final_picture.log,env $$($(1)_ENV) DEF=$$($(1)_DIR)/6_final.def \
	  IMAGE=$$@ $$(PICTURE_RUN) flow/lib/picture.tcl)

.PHONY: cts-$(1) groute-$(1) route-$(1) eco-$(1) final-$(1) gds-$(1) modes-$(1)
modes-$(1): $$($(1)_MODE_TIMING)
cts-$(1): $$($(1)_DIR)/4_cts.odb
groute-$(1): $$($(1)_DIR)/5_1_grt.odb
route-$(1): $$($(1)_DIR)/5_route.odb
eco-$(1): $$($(1)_DIR)/5_3_eco.odb
final-$(1): $$($(1)_DIR)/6_final.odb
gds-$(1): $$($(1)_DIR)/6_final.gds $$($(1)_DIR)/final.png

.PHONY: synth-$(1) floorplan-$(1) gplace-$(1) place-$(1) picture-$(1) equiv-$(1) ci-$(1)
synth-$(1): $$($(1)_DIR)/1_synth.v
floorplan-$(1): $$($(1)_DIR)/2_floorplan.odb
gplace-$(1): $$($(1)_DIR)/3_1_gplace.odb
place-$(1): $$($(1)_DIR)/3_place.odb
picture-$(1): $$($(1)_DIR)/place.png
equiv-$(1): $$($(1)_DIR)/equiv.pass
ci-$(1): gplace-$(1) $$($(1)_MODE_PASSES) equiv-$(1)
	@echo "flow: $(1) passed its checks through global placement; early sign-off DEF is $$($(1)_DIR)/3_1_gplace.def"
endef

# Slice
ack_slice_MACROS := fakeram_256x64 fakeram7_256x32
$(eval $(call level_flow,ack_slice))

.PHONY: ci-slice
ci-slice: ci-ack_slice
