# ECO 1: a CNP_THRESHOLD of 0 turns congestion notification off
# Include after tools/tools.mk, flow/flow.mk and flow/ack_coalescer.mk. Release 1.4's
# layouts are the start; its RTL and scripts stay as they are.

ECO_ROOT := $(BUILD_ROOT)/eco
ECO_SRC := $(ECO_ROOT)/src
ECO_PATCHES := eco/rtl.patch eco/interface.patch eco/tb.patch
ECO_PATCHED := rtl tb doc designs design.json

# Patched copy of the sources, and the design files that point into it
$(ECO_ROOT)/stamps/source: $(ECO_PATCHES) eco/design_files.py FORCE
	@$(call stamp,$(ECO_PATCHES) eco/design_files.py $$(find $(ECO_PATCHED) -type f | sort),)

$(ECO_SRC)/design.json: $(ECO_ROOT)/stamps/source
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -a $(ECO_PATCHED) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --forward --batch < $$patch || exit 1; \
	done
	@python3 eco/design_files.py $(ECO_SRC) $(ECO_ROOT)

.PHONY: eco-source
eco-source: $(ECO_SRC)/design.json

# Synthesis of the patched RTL, which equivalence takes as the reference
ECO_SLICE_RTL = $(addprefix $(ECO_SRC)/,$(ack_slice_RTL))
ECO_TOP_RTL = $(addprefix $(ECO_SRC)/,$(ack_coalescer_RTL))
ECO_SLICE_VIEWS := $(ECO_ROOT)/ack_slice/views

$(ECO_ROOT)/ack_slice/1_synth.v: $(ECO_SRC)/design.json
	@rm -f $@ && mkdir -p $(@D)/logs $(@D)/reports
	@$(call logged,$(@D)/logs/1_synth.log,env TOP=ack_slice OUT_DIR=$(@D) RTL_FILES="$(ECO_SLICE_RTL)" \
	  SDC=$(ack_slice_SDC) SYNTH_LIBS="$(LIBS) $(ack_slice_MACRO_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS)" \
	  DONT_USE="$(SYNTH_DONT_USE)" $(SYNTH_RUN))

$(ECO_ROOT)/ack_coalescer/1_synth.v: $(ECO_SRC)/design.json $(ECO_SLICE_VIEWS)/ack_slice_SS.lib
	@rm -f $@ && mkdir -p $(@D)/logs $(@D)/reports
	@$(call logged,$(@D)/logs/1_synth.log,env TOP=ack_coalescer OUT_DIR=$(@D) RTL_FILES="$(ECO_TOP_RTL)" \
	  SDC=$(ack_coalescer_SDC) SYNTH_LIBS="$(LIBS) $(abspath $(ECO_SLICE_VIEWS)/ack_slice_SS.lib)" \
	  SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS)" DONT_USE="$(SYNTH_DONT_USE)" $(SYNTH_RUN))

.PHONY: eco-synth
eco-synth: $(ECO_ROOT)/ack_slice/1_synth.v $(ECO_ROOT)/ack_coalescer/1_synth.v

# The ECO on a level's routed layout: connections by name, a route of the changed nets
# alone with every other wire held, the splice of their wiring into the patched layout, its
# checks, then the database, netlist and timing: $(call eco_layout,LEVEL,MACRO_LIBS,GDS_FILES)
define eco_layout
$(ECO_ROOT)/$(1)/stamps/layout: $(BUILD_ROOT)/$(1)/6_final.odb $(BUILD_ROOT)/$(1)/6_final.def $(2) FORCE
	@$$(call stamp,$(BUILD_ROOT)/$(1)/6_final.def eco/$(1).tcl eco/common.tcl eco/route_nets.tcl eco/splice_def.py \
	  eco/check_route.tcl eco/finish.tcl flow/lib/common.tcl flow/lib/stages.tcl $$($(1)_MACRO_LEFS) $(2),$$(LIBS))

$(ECO_ROOT)/$(1)/6_final.def: $(ECO_ROOT)/$(1)/stamps/layout
	@rm -f $$@ && mkdir -p $$(@D)/reports $$(@D)/logs
	@$$(call logged,$$(@D)/logs/eco_patch.log,env $$($(1)_ENV) BUILD_DIR=$$(@D) MACRO_LIBS="$(2)" ECO_START=$(BUILD_ROOT)/$(1)/6_final.odb \
	  ECO_DIR=$$(@D) $$(PNR_RUN) eco/$(1).tcl)
	@$$(call logged,$$(@D)/logs/eco_route.log,env $$($(1)_ENV) BUILD_DIR=$$(@D) MACRO_LIBS="$(2)" ECO_DEF=$$(@D)/eco_patched.def \
	  ECO_NETS=$$(@D)/eco_nets.txt ECO_ROUTED_DEF=$$(@D)/eco_routed.def $$(PNR_RUN) eco/route_nets.tcl)
	@$$(call logged,$$(@D)/logs/eco_splice.log,python3 eco/splice_def.py $$(@D)/eco_patched.def $$(@D)/eco_routed.def \
	  $$(@D)/eco_nets.txt $$(@D)/eco_spliced.def --reference $(BUILD_ROOT)/$(1)/6_final.def --lef $$(TECH_LEF))
	@$$(call logged,$$(@D)/logs/eco_check.log,env $$($(1)_ENV) BUILD_DIR=$$(@D) MACRO_LIBS="$(2)" ECO_SPLICED_DEF=$$(@D)/eco_spliced.def \
	  ECO_NETS=$$(@D)/eco_nets.txt $$(PNR_RUN) eco/check_route.tcl)
	@cp $$(@D)/eco_spliced.def $$@

$(ECO_ROOT)/$(1)/6_final.odb: $(ECO_ROOT)/$(1)/6_final.def
	@rm -f $$@
	@$$(call logged,$$(@D)/logs/6_final.log,env $$($(1)_ENV) BUILD_DIR=$$(@D) MACRO_LIBS="$(2)" $$(PNR_RUN) eco/finish.tcl)

$(ECO_ROOT)/$(1)/6_final.gds: $(ECO_ROOT)/$(1)/6_final.odb flow/lib/merge_gds.py $(3)
	@rm -f $$@
	@$$(call logged,$$(@D)/logs/6_gds.log,$$(GDS_RUN) -rd def_file=$$(@D)/6_final.def \
	  -rd lef_files="$$(TECH_LEF) $$(CELL_LEFS) $$($(1)_MACRO_LEFS)" -rd gds_files="$(3)" \
	  -rd black_boxes="$$($(1)_BLACK_BOXES)" -rd out_file=$$@ -r flow/lib/merge_gds.py)

.PHONY: eco-$(1)
eco-$(1): $(ECO_ROOT)/$(1)/6_final.gds
endef

# The slice's ECO views, one corner a session, for the top's ECO
ECO_SLICE_VIEW_ENV = LEVEL=ack_slice BUILD_DIR=$(ECO_SLICE_VIEWS) SLICE_DB=$(ECO_ROOT)/ack_slice/6_final.odb \
  SLICE_SDC=constraints/ack_slice_func.sdc VIEWS_DIR=$(ECO_SLICE_VIEWS) MACRO_LEFS="$(ack_slice_MACRO_LEFS)" \
  MACRO_LIBS="$(ack_slice_MACRO_LIBS)"

$(ECO_SLICE_VIEWS)/ack_slice_%.lib: $(ECO_ROOT)/ack_slice/6_final.odb flow/ack_slice/views.tcl
	@rm -f $@
	@$(call logged,$(ECO_SLICE_VIEWS)/logs/views_$*.log,env $(ECO_SLICE_VIEW_ENV) VIEW_CORNER=$* $(PNR_RUN) flow/ack_slice/views.tcl)

$(ECO_SLICE_VIEWS)/ack_slice.lef: $(ECO_SLICE_VIEWS)/ack_slice_SS.lib

.PHONY: eco-slice-views
eco-slice-views: $(ECO_SLICE_VIEWS)/ack_slice.lef $(ECO_SLICE_VIEWS)/ack_slice_TT.lib $(ECO_SLICE_VIEWS)/ack_slice_FF.lib

# The top's ECO times its slices with their ECO views and merges their ECO GDS
$(eval $(call eco_layout,ack_slice,$(ack_slice_MACRO_LIBS),$(ack_slice_GDS_FILES)))
$(eval $(call eco_layout,ack_coalescer,$(abspath $(ECO_SLICE_VIEWS)/ack_slice_SS.lib),$(CELL_GDS) $(ECO_ROOT)/ack_slice/6_final.gds))

# The project's checks on the ECO layouts, in a tree of their own. A metal-only change keeps
# the placement, so the placed views of release 1.4 stand in the ECO tree for the floorplan
# check. The final databases are never remade there.
ECO_CHECK_ARGS = BUILD_ROOT=$(ECO_ROOT) SLICE_STAGE=6_final TOP_STAGE=6_final \
  FULL_RTL="$(addprefix $(ECO_SRC)/,$(FULL_RTL))" ack_slice_RTL="$(ECO_SLICE_RTL)" \
  -o $(ECO_ROOT)/ack_slice/6_final.odb -o $(ECO_ROOT)/ack_coalescer/6_final.odb

.PHONY: eco-checks eco-placed-views
eco-placed-views:
	@for file in ack_slice/3_1_gplace.def ack_slice/3_place.odb ack_slice/3_place.def ack_coalescer/3_place.odb \
	  ack_coalescer/3_place.def; do \
	  ln -sfn $(abspath $(BUILD_ROOT)/$$file) $(ECO_ROOT)/$$file; \
	done

eco-checks: eco-placed-views
	@status=0; \
	$(MAKE) checks $(ECO_CHECK_ARGS) || status=1; \
	$(MAKE) eco-correlation || status=1; \
	$(MAKE) clock-power test-clock-power $(ECO_CHECK_ARGS) || status=1; \
	if [ $$status -ne 0 ]; then echo "eco-checks: some part failed"; fi; exit $$status

# The flow's timing of each ECO layout and mode against the ECO sign-off's. The level's own
# rules would remake the ECO tree's databases from the RTL, so the mode timing runs here.
ECO_CHECK_VIEWS := $(ECO_ROOT)/checks/slice_6_final.top_6_final
define eco_mode
.PHONY: eco-mode-$(1)-$(2)
eco-mode-$(1)-$(2):
	@$$(call logged,$(ECO_ROOT)/$(1)/logs/6_final.mode_$(2).log,env $$($(1)_ENV) BUILD_DIR=$(ECO_ROOT)/$(1) \
	  MACRO_LIBS="$(3)" MODE=$(2) $$(PNR_RUN) flow/lib/mode_timing.tcl)
endef
$(foreach mode,func shift,$(eval $(call eco_mode,ack_slice,$(mode),$(ack_slice_MACRO_LIBS))))
$(foreach mode,func shift,$(eval $(call eco_mode,ack_coalescer,$(mode),$(abspath $(ECO_SLICE_VIEWS)/ack_slice_SS.lib))))

.PHONY: eco-correlation
eco-correlation: $(foreach level,ack_slice ack_coalescer,$(foreach mode,func shift,eco-mode-$(level)-$(mode)))
	@$(call checked,$(ECO_ROOT)/checks/logs/correlation.log,python3 scripts/correlation.py --build $(ECO_ROOT) \
	  --views $(ECO_CHECK_VIEWS) --run $(DOC_RUN) --out $(ECO_ROOT)/checks/correlation)

# Function checks of the ECO configurations on the patched RTL and testbench
.PHONY: eco-function-ack_slice eco-function-ack_coalescer
eco-function-ack_slice eco-function-ack_coalescer: eco-function-%: $(ECO_SRC)/design.json
	$(SIGNOFF) run signoff/$*_eco1.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	  --out $(ECO_ROOT)/signoff/$*.function

# Hand-off views of the ECO layouts, checked against the ECO sign-off's records
.PHONY: eco-handoff
eco-handoff:
	$(MAKE) handoff BUILD_ROOT=$(ECO_ROOT) SLICE_VIEWS=$(ECO_SLICE_VIEWS) HANDOFF_STAMP_STAGES= \
	  HANDOFF_SIGNOFF="$(ECO_ROOT)/signoff/ack_slice/report.json $(ECO_ROOT)/signoff/ack_coalescer/report.json"
