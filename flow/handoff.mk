# Hand-off views
# Include after flow/ack_coalescer.mk and scripts/checks.mk.

HANDOFF_DIR := $(BUILD_ROOT)/handoff
HANDOFF_WORK := $(BUILD_ROOT)/hoh
HANDOFF_RUN ?= local
HANDOFF_CPUS ?= 0-$(shell echo $$(( $(THREADS) - 1 )))
HANDOFF_PNR = taskset -c $(HANDOFF_CPUS) $(PNR_RUN)
HANDOFF_SLICE := $(HANDOFF_DIR)/ack_slice
HANDOFF_TOP := $(HANDOFF_DIR)/ack_coalescer
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_TIMING_CORNERS := SS FF
HANDOFF_LEVELS := ack_slice ack_coalescer

# Speed grades on the one layout, by the name that the hand-off files carry
HANDOFF_GRADES := 1250mhz 1125mhz
handoff_period = $(if $(filter 1250mhz,$(1)),800,888.9)
# The shift constraints set 10 ns at both grades: $(call handoff_mode_period,MODE,GRADE)
handoff_mode_period = $(if $(filter shift,$(1)),10000,$(call handoff_period,$(2)))
HANDOFF_SDCS := $(foreach level,ack_slice ack_coalescer,$(foreach mode,$(HANDOFF_MODES),constraints/$(level)_$(mode).sdc))

# Flat timing summary, port budgets, clock tables and targets of the routed levels
HANDOFF_CHECKS ?= $(CHECKS_DIR)/slice_6_final.top_6_final
HANDOFF_REPORTS ?= $(addprefix $(HANDOFF_CHECKS)/,$(foreach session,$(FLAT_SESSIONS),timing_$(session).rows \
    budgets_$(session).rows budgets_$(session).budgets.rpt) \
  $(foreach session,$(CLOCK_SESSIONS),clocks_$(session).rows clocks_$(session).table.rpt) targets.rows)

# Flat timing of the routed levels at 888.9 ps, from make check-flat-1125
HANDOFF_CHECKS_1125 ?= $(HANDOFF_CHECKS)_1125mhz
HANDOFF_REPORTS_1125 ?= $(foreach session,$(FLAT_SESSIONS),$(HANDOFF_CHECKS_1125)/timing_$(session).rows)

# Sign-off records of both grades, whose input hashes the hand-off must match
HANDOFF_SIGNOFF ?= $(foreach config,ack_slice_1250mhz ack_coalescer_1250mhz ack_slice ack_coalescer,$(BUILD_ROOT)/signoff/$(config)/report.json)

# Files taken as they are, as SOURCE,DESTINATION,STAGE
SLICE_VIEW_COPIES := $(SLICE_VIEWS)/ack_slice.lef,$(HANDOFF_SLICE)/ack_slice.lef,views_SS \
  $(foreach corner,$(HANDOFF_CORNERS),$(SLICE_VIEWS)/ack_slice_$(corner).lib,$(HANDOFF_SLICE)/ack_slice_$(corner).lib,views_$(corner) \
    $(SLICE_VIEWS)/ack_slice_$(corner).spef,$(HANDOFF_SLICE)/ack_slice_$(corner).spef,views_$(corner))
HANDOFF_COPIES := $(foreach level,ack_slice ack_coalescer, \
    $(BUILD_ROOT)/$(level)/6_final.gds,$(HANDOFF_DIR)/$(level)/$(level).gds,6_final \
    $(BUILD_ROOT)/$(level)/6_final.v,$(HANDOFF_DIR)/$(level)/$(level).v,6_final) \
  $(SLICE_VIEW_COPIES) \
  $(foreach report,$(HANDOFF_REPORTS),$(report),$(HANDOFF_TOP)/reports/$(notdir $(report)),checks_6_final) \
  $(foreach report,$(HANDOFF_REPORTS_1125),$(report),$(HANDOFF_TOP)/reports/1125mhz/$(notdir $(report)),checks_6_final_1125mhz)

# Files written here, as DESTINATION,STAGE
HANDOFF_WRITTEN := $(HANDOFF_TOP)/ack_coalescer.lef,handoff_SS \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/ack_coalescer_$(corner).lib,handoff_$(corner) \
    $(HANDOFF_TOP)/ack_coalescer_$(corner).spef,handoff_$(corner)) \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach grade,$(HANDOFF_GRADES), \
    $(HANDOFF_DIR)/$(level)/$(level)_$(mode)_$(grade).sdc,handoff))) \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach grade,$(HANDOFF_GRADES),$(foreach corner,$(HANDOFF_TIMING_CORNERS), \
    $(HANDOFF_DIR)/$(level)/reports/timing_$(grade)_$(corner).rows,handoff_timing)))

handoff_comma := ,
handoff_field = $(word $(2),$(subst $(handoff_comma), ,$(1)))
HANDOFF_FILES := $(foreach item,$(HANDOFF_COPIES),$(call handoff_field,$(item),2)) $(foreach item,$(HANDOFF_WRITTEN),$(call handoff_field,$(item),1))
# The top's stamps compared with the present slice views and top inputs
HANDOFF_STAMP_STAGES ?= synth floorplan
HANDOFF_INPUTS := $(foreach level,ack_slice ack_coalescer,$(addprefix $(BUILD_ROOT)/$(level)/6_final.,odb def gds v)) \
  $(foreach item,$(HANDOFF_COPIES),$(call handoff_field,$(item),1)) $(HANDOFF_SIGNOFF) \
  $(foreach stage,$(HANDOFF_STAMP_STAGES),$(BUILD_ROOT)/ack_coalescer/stamps/$(stage))

.PHONY: handoff handoff-inputs handoff-signed test-handoff
handoff: $(HANDOFF_DIR)/MANIFEST.csv
	@echo "handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF_DIR), listed in $<"

# Check the inputs up front. The flow's own files are never prerequisites, so no flow stage reruns.
handoff_missing = missing=0; for file in $(1); do \
  test -s $$file || { echo "handoff: missing $$file"; missing=1; }; \
  done; test $$missing = 0

handoff-inputs:
	@rm -f $(HANDOFF_DIR)/MANIFEST.csv
	@echo "handoff: checking $(words $(HANDOFF_INPUTS)) inputs"
	@$(call handoff_missing,$(HANDOFF_INPUTS)) || \
	  { echo "handoff: FAIL, make the routed levels, the slice views, make checks and the sign-off first"; exit 1; }

# Copy a file only when its content changed: $(call handoff_copy,SOURCE,DESTINATION)
define handoff_copy
$(2): FORCE | handoff-inputs
	@mkdir -p $$(@D)
	@if cmp -s $(1) $$@; then echo "handoff: $$@ unchanged"; else cp $(1) $$@.part && mv $$@.part $$@ && echo "handoff: copied $(1)"; fi
endef
$(foreach item,$(HANDOFF_COPIES),$(eval $(call handoff_copy,$(call handoff_field,$(item),1),$(call handoff_field,$(item),2))))

# The slice views must be those that the top was synthesized, placed and signed off with, and
# the GDS and the committed constraints those that were signed off.
# The top's synthesis and floorplan stamps are rebuilt here from the same files and settings
# as in flow/flow.mk, so they must be edited together.
$(HANDOFF_WORK)/stamps/top_synth: FORCE | handoff-inputs
	@$(call stamp,$(ack_coalescer_RTL) $(ack_coalescer_SDC) tools/synth.tcl $(ack_coalescer_MACRO_LIBS),$(LIBS) $(ack_coalescer_MACRO_LIBS) $(SYNTH_DONT_USE))

$(HANDOFF_WORK)/stamps/top_floorplan: FORCE | handoff-inputs
	@$(call stamp,$(ack_coalescer_DIR)/1_synth.v $(ack_coalescer_SDC) flow/lib/common.tcl flow/ack_coalescer/setup.tcl \
	  flow/ack_coalescer/floorplan.tcl scripts/scan_swap.tcl $(ack_coalescer_MACRO_LEFS) $(ack_coalescer_PLACE_SCRIPTS),$(LIBS) $(ack_coalescer_MACRO_LEFS) $(DONT_USE))

handoff-signed: $(HANDOFF_WORK)/stamps/top_synth $(HANDOFF_WORK)/stamps/top_floorplan \
    $(foreach item,$(HANDOFF_COPIES),$(call handoff_field,$(item),2))
	@echo "handoff: comparing the slice views, GDS and constraints with what the flow and sign-off read"
	@for stage in $(HANDOFF_STAMP_STAGES); do \
	  cmp -s $(HANDOFF_WORK)/stamps/top_$$stage $(ack_coalescer_DIR)/stamps/$$stage || \
	    { echo "handoff: FAIL, the top's $$stage stamp does not match the present slice views and top inputs"; exit 1; }; \
	  echo "handoff: top $$stage stamp matches"; \
	done
	@python3 flow/handoff/signed_inputs.py $(HANDOFF_SIGNOFF) -- \
	  $(foreach item,$(HANDOFF_COPIES),$(call handoff_field,$(item),1)=$(call handoff_field,$(item),2)) $(addsuffix =,$(HANDOFF_SDCS)) \
	  --required $(SLICE_VIEWS)/ack_slice.lef $(foreach corner,$(HANDOFF_CORNERS),$(SLICE_VIEWS)/ack_slice_$(corner).lib) \
	    $(BUILD_ROOT)/ack_slice/6_final.gds $(BUILD_ROOT)/ack_coalescer/6_final.gds $(HANDOFF_SDCS)

# The flow's GDS already holds the kit cells, and the top's the slice's, so it is copied as it is
handoff_check_gds = taskset -c $(HANDOFF_CPUS) env $(GDS_RUN) -rd gds_file=$(1) -rd top_name=$(2) \
  -rd black_boxes="$(ack_slice_MACROS)" -rd part_gds=$(3) -r flow/handoff/check_gds.py

$(HANDOFF_WORK)/stamps/gds: $(HANDOFF_SLICE)/ack_slice.gds $(HANDOFF_TOP)/ack_coalescer.gds FORCE
	@$(call stamp,$(filter-out FORCE,$^) flow/handoff/check_gds.py,$(ack_slice_MACROS))

$(HANDOFF_WORK)/gds.pass: $(HANDOFF_WORK)/stamps/gds
	@rm -f $@
	@echo "handoff: checking the merged GDS of both levels"
	@$(call logged,$(HANDOFF_WORK)/logs/gds_ack_slice.log,$(call handoff_check_gds,$(HANDOFF_SLICE)/ack_slice.gds,ack_slice,))
	@$(call logged,$(HANDOFF_WORK)/logs/gds_ack_coalescer.log,$(call handoff_check_gds,$(HANDOFF_TOP)/ack_coalescer.gds,ack_coalescer,$(HANDOFF_SLICE)/ack_slice.gds))
	@touch $@

# Top LEF, Liberty and SPEF, one corner a session, over the slice views of the same corner
HANDOFF_TOP_ENV = BUILD_DIR=$(HANDOFF_WORK)/ack_coalescer VIEWS_DIR=$(HANDOFF_TOP) TOP_DB=$(ack_coalescer_DIR)/6_final.odb \
  TOP_SDC=$(ack_coalescer_SDC) MACRO_LEFS=$(HANDOFF_SLICE)/ack_slice.lef MACRO_LIBS=$(HANDOFF_SLICE)/ack_slice_SS.lib

$(HANDOFF_WORK)/stamps/top_views: handoff-signed FORCE
	@$(call stamp,$(ack_coalescer_DIR)/6_final.odb $(ack_coalescer_SDC) /opt/signoff/sdc.tcl flow/lib/common.tcl \
	  flow/handoff/top_views.tcl $(HANDOFF_SLICE)/ack_slice.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE)/ack_slice_$(corner).lib),$(LIBS) $(DONT_USE))

$(HANDOFF_TOP)/ack_coalescer_%.lib: $(HANDOFF_WORK)/stamps/top_views
	@rm -f $@
	@echo "handoff: top views at $*"
	@$(call logged,$(HANDOFF_WORK)/logs/top_views_$*.log,env $(HANDOFF_TOP_ENV) VIEW_CORNER=$* \
	  $(HANDOFF_PNR) flow/handoff/top_views.tcl)

$(HANDOFF_TOP)/ack_coalescer_%.spef: $(HANDOFF_TOP)/ack_coalescer_%.lib ;
$(HANDOFF_TOP)/ack_coalescer.lef: $(HANDOFF_TOP)/ack_coalescer_SS.lib ;

# Each mode's constraints at each grade as the timer wrote them at the slow corner, then read
# again alone: $(call handoff_sdc_env,LEVEL,MODE,MACRO_LIBS,GRADE)
handoff_sdc_env = LEVEL=$(1) BUILD_DIR=$(HANDOFF_WORK)/$(1) LEVEL_DB=$(BUILD_ROOT)/$(1)/6_final.odb \
  LEVEL_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_SS.spef MODE_SDC=constraints/$(1)_$(2).sdc \
  OUT_SDC=$(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(4).sdc MACRO_LIBS="$(3)" SDC_CLK_PERIOD_PS=$(call handoff_mode_period,$(2),$(4))

# The check session runs without CLK_PERIOD_PS, so that the written file alone sets the periods.
# The logged command ends in exit, so it runs in a subshell for a failed check to remove the file.
define handoff_sdc
$(HANDOFF_WORK)/stamps/$(1)_$(2)_$(5)_sdc: $(HANDOFF_DIR)/$(1)/$(1)_SS.spef $(4) handoff-signed FORCE
	@$$(call stamp,$(BUILD_ROOT)/$(1)/6_final.odb $(HANDOFF_DIR)/$(1)/$(1)_SS.spef constraints/$(1)_$(2).sdc \
	  /opt/signoff/sdc.tcl flow/lib/common.tcl flow/handoff/write_sdc.tcl flow/handoff/check_sdc.tcl $(3),$$(LIBS) \
	  CLK_PERIOD_PS=$(call handoff_period,$(5)) SDC_CLK_PERIOD_PS=$(call handoff_mode_period,$(2),$(5)))

$(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(5).sdc: $(HANDOFF_WORK)/stamps/$(1)_$(2)_$(5)_sdc
	@rm -f $$@
	@echo "handoff: $(1) constraints of mode $(2) at $(5), CLK_PERIOD_PS=$(call handoff_period,$(5))"
	@$$(call logged,$(HANDOFF_WORK)/logs/sdc_$(1)_$(2)_$(5).log,env $(call handoff_sdc_env,$(1),$(2),$(3),$(5)) \
	  CLK_PERIOD_PS=$(call handoff_period,$(5)) $$(HANDOFF_PNR) flow/handoff/write_sdc.tcl)
	@($$(call logged,$(HANDOFF_WORK)/logs/check_sdc_$(1)_$(2)_$(5).log,env -u CLK_PERIOD_PS \
	  $(call handoff_sdc_env,$(1),$(2),$(3),$(5)) $$(HANDOFF_PNR) flow/handoff/check_sdc.tcl)) || { rm -f $$@; exit 1; }
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach grade,$(HANDOFF_GRADES), \
  $(eval $(call handoff_sdc,ack_slice,$(mode),$(ack_slice_MACRO_LIBS),,$(grade))) \
  $(eval $(call handoff_sdc,ack_coalescer,$(mode),$(HANDOFF_SLICE)/ack_slice_SS.lib,$(HANDOFF_SLICE)/ack_slice_SS.lib,$(grade)))))

# Each level's netlist and parasitics with its grade's functional constraints, one corner a
# session, the top over the slice view of the same corner:
# $(call handoff_timing_env,LEVEL,GRADE,CORNER,MACRO_LIBS)
handoff_timing_env = LEVEL=$(1) TIMING_CORNER=$(3) GRADE_PERIOD_PS=$(call handoff_period,$(2)) \
  LEVEL_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v LEVEL_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$(3).spef \
  LEVEL_SDC=$(HANDOFF_DIR)/$(1)/$(1)_func_$(2).sdc MACRO_LIBS="$(4)" \
  TIMING_ROWS=$(HANDOFF_DIR)/$(1)/reports/timing_$(2)_$(3).rows TIMING_PATHS=$(HANDOFF_WORK)/timing/$(1)_$(2)_$(3).paths.rpt

define handoff_timing
$(HANDOFF_WORK)/stamps/$(1)_timing_$(2)_$(3): $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1)_$(3).spef \
    $(HANDOFF_DIR)/$(1)/$(1)_func_$(2).sdc $(4) FORCE
	@$$(call stamp,$(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1)_$(3).spef $(HANDOFF_DIR)/$(1)/$(1)_func_$(2).sdc \
	  $(4) flow/handoff/level_timing.tcl,$$(LIBS))

$(HANDOFF_DIR)/$(1)/reports/timing_$(2)_$(3).rows: $(HANDOFF_WORK)/stamps/$(1)_timing_$(2)_$(3)
	@rm -f $$@
	@echo "handoff: $(1) timing at $(2), corner $(3)"
	@($$(call logged,$(HANDOFF_WORK)/logs/timing_$(1)_$(2)_$(3).log,env -u CLK_PERIOD_PS \
	  $(call handoff_timing_env,$(1),$(2),$(3),$(4)) $$(HANDOFF_PNR) flow/handoff/level_timing.tcl)) || { rm -f $$@; exit 1; }
endef
$(foreach grade,$(HANDOFF_GRADES),$(foreach corner,$(HANDOFF_TIMING_CORNERS), \
  $(eval $(call handoff_timing,ack_slice,$(grade),$(corner),$(ack_slice_MACRO_LIBS))) \
  $(eval $(call handoff_timing,ack_coalescer,$(grade),$(corner),$(HANDOFF_SLICE)/ack_slice_$(corner).lib))))

# Manifest of every file with its hash, stage, run and commit. Constraints in the level folders
# that the hand-off no longer writes, such as the names without a grade, are removed first,
# so that no stale SDC is left beside the listed ones.
$(HANDOFF_DIR)/MANIFEST.csv: handoff-signed $(HANDOFF_WORK)/gds.pass $(HANDOFF_FILES) FORCE
	@for level in $(HANDOFF_LEVELS); do \
	  cmp $(HANDOFF_DIR)/$$level/$${level}_shift_1250mhz.sdc $(HANDOFF_DIR)/$$level/$${level}_shift_1125mhz.sdc || \
	    { echo "handoff: FAIL, the $$level shift constraints differ between the grades"; exit 1; }; \
	  echo "handoff: $$level shift constraints equal at both grades"; \
	done
	@for file in $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level)/*.sdc); do \
	  test -e $$file || continue; \
	  case " $(HANDOFF_FILES) " in *" $$file "*) ;; *) rm -f $$file && echo "handoff: removed $$file, no longer handed off";; esac; \
	done
	@echo "handoff: writing the manifest of run $(HANDOFF_RUN)"
	@commit=$$(git rev-parse HEAD) || exit 1; \
	  tree=clean; if [ -n "$$(git status --porcelain)" ]; then tree=modified; fi; \
	  echo "handoff: commit $$commit, working tree $$tree"; \
	  { echo "file,sha256,stage,run,commit,tree"; \
	    for item in $(foreach item,$(HANDOFF_COPIES),$(call handoff_field,$(item),2),$(call handoff_field,$(item),3)) $(HANDOFF_WRITTEN); do \
	      file=$${item%,*}; stage=$${item##*,}; \
	      test -s $$file || { echo "handoff: missing $$file" >&2; exit 1; }; \
	      hash=$$(sha256sum $$file | cut -c1-64); \
	      echo "$${file#$(HANDOFF_DIR)/},$$hash,$$stage,$(HANDOFF_RUN),$$commit,$$tree"; \
	    done; } > $@.part && mv $@.part $@

# Each hand-off check on a bad input, which it must fail
HANDOFF_TESTS := $(HANDOFF_WORK)/tests
test-handoff:
	@rm -rf $(HANDOFF_TESTS) && mkdir -p $(HANDOFF_TESTS)
	@echo "test-handoff: a flat timing report that was never written"
	@$(call expect_failure,handoff_missing,$(HANDOFF_TESTS)/missing.log,missing .*no_such.rows,\
	  $(call handoff_missing,$(HANDOFF_CHECKS)/timing_func_SS.rows $(HANDOFF_CHECKS)/no_such.rows))
	@echo "test-handoff: a slice view that differs from the signed-off one by one line"
	@{ cat $(SLICE_VIEWS)/ack_slice_TT.lib; echo "/* changed */"; } > $(HANDOFF_TESTS)/ack_slice_TT.lib
	@$(call expect_failure,signed_inputs,$(HANDOFF_TESTS)/signed.log,FAIL .*ack_slice_TT.lib differs,\
	  python3 flow/handoff/signed_inputs.py $(HANDOFF_SIGNOFF) -- $(SLICE_VIEWS)/ack_slice_TT.lib=$(HANDOFF_TESTS)/ack_slice_TT.lib)
	@echo "test-handoff: the slice's GDS in place of the top's"
	@$(call expect_failure,check_gds,$(HANDOFF_TESTS)/gds.log,FAIL .*not ack_coalescer,\
	  $(call handoff_check_gds,$(BUILD_ROOT)/ack_slice/6_final.gds,ack_coalescer,$(BUILD_ROOT)/ack_slice/6_final.gds))
	@echo "test-handoff: the committed SDC, which sources the sign-off's helper"
	@$(call expect_failure,check_sdc,$(HANDOFF_TESTS)/sdc_helper.log,needs the sign-off.s helper,\
	  env $(call handoff_sdc_env,ack_slice,func,$(ack_slice_MACRO_LIBS),1250mhz) BUILD_DIR=$(HANDOFF_TESTS) \
	  OUT_SDC=constraints/ack_slice_func.sdc $(HANDOFF_PNR) flow/handoff/check_sdc.tcl)
	@echo "test-handoff: written constraints on a port that the slice lacks"
	@printf '%s\n' 'create_clock -name clk -period 888.9 [get_ports clk]' \
	  'set_input_delay 100 -clock clk [get_ports no_such_port]' > $(HANDOFF_TESTS)/bad_port.sdc
	@$(call expect_failure,check_sdc,$(HANDOFF_TESTS)/sdc_port.log,warnings,\
	  env $(call handoff_sdc_env,ack_slice,func,$(ack_slice_MACRO_LIBS),1250mhz) BUILD_DIR=$(HANDOFF_TESTS) \
	  OUT_SDC=$(HANDOFF_TESTS)/bad_port.sdc $(HANDOFF_PNR) flow/handoff/check_sdc.tcl)
	@echo "test-handoff: the top's 800 ps constraints checked as the 1.125 GHz grade"
	@$(call expect_failure,check_sdc,$(HANDOFF_TESTS)/sdc_period.log,sets clk to a period of 800.0 ps$(handoff_comma) not 888.9 ps,\
	  env -u CLK_PERIOD_PS $(call handoff_sdc_env,ack_coalescer,func,$(HANDOFF_SLICE)/ack_slice_SS.lib,1125mhz) \
	  BUILD_DIR=$(HANDOFF_TESTS) OUT_SDC=$(HANDOFF_TOP)/ack_coalescer_func_1250mhz.sdc $(HANDOFF_PNR) flow/handoff/check_sdc.tcl)
	@echo "test-handoff: the top's 800 ps constraints with only the clock moved to 888.9 ps"
	@sed 's/^create_clock -name clk -period 800.0000 /create_clock -name clk -period 888.9000 /' \
	  $(HANDOFF_TOP)/ack_coalescer_func_1250mhz.sdc > $(HANDOFF_TESTS)/clock_only.sdc
	@grep -q '^create_clock -name clk -period 888.9000 ' $(HANDOFF_TESTS)/clock_only.sdc
	@$(call expect_failure,check_sdc,$(HANDOFF_TESTS)/sdc_budget.log,input delay of rst_n .* is 400.00 ps$(handoff_comma) not 444.45 ps,\
	  env -u CLK_PERIOD_PS $(call handoff_sdc_env,ack_coalescer,func,$(HANDOFF_SLICE)/ack_slice_SS.lib,1125mhz) \
	  BUILD_DIR=$(HANDOFF_TESTS) OUT_SDC=$(HANDOFF_TESTS)/clock_only.sdc $(HANDOFF_PNR) flow/handoff/check_sdc.tcl)
	@echo "test-handoff: the top timed at 1.125 GHz against a SPEF that was never written"
	@$(call expect_failure,level_timing,$(HANDOFF_TESTS)/timing_missing.log,cannot read .*no_such.spef,\
	  env -u CLK_PERIOD_PS $(call handoff_timing_env,ack_coalescer,1125mhz,FF,$(HANDOFF_SLICE)/ack_slice_FF.lib) \
	  LEVEL_SPEF=$(HANDOFF_TESTS)/no_such.spef TIMING_ROWS=$(HANDOFF_TESTS)/timing_missing.rows \
	  TIMING_PATHS=$(HANDOFF_TESTS)/timing_missing.paths.rpt $(HANDOFF_PNR) flow/handoff/level_timing.tcl)
	@echo "test-handoff: the top timed at 1.125 GHz with the parasitics of its first net alone"
	@awk '/^\*D_NET/ && ++nets > 1 { exit } { print }' $(HANDOFF_TOP)/ack_coalescer_FF.spef > $(HANDOFF_TESTS)/no_nets.spef
	@test $$(grep -c '^\*D_NET' $(HANDOFF_TESTS)/no_nets.spef) = 1
	@$(call expect_failure,level_timing,$(HANDOFF_TESTS)/timing_no_nets.log,^unannotated_nets .* FAIL$$,\
	  env -u CLK_PERIOD_PS $(call handoff_timing_env,ack_coalescer,1125mhz,FF,$(HANDOFF_SLICE)/ack_slice_FF.lib) \
	  LEVEL_SPEF=$(HANDOFF_TESTS)/no_nets.spef TIMING_ROWS=$(HANDOFF_TESTS)/timing_no_nets.rows \
	  TIMING_PATHS=$(HANDOFF_TESTS)/timing_no_nets.paths.rpt $(HANDOFF_PNR) flow/handoff/level_timing.tcl)
	@echo "test-handoff: every check failed on its bad input"

# Placed cells by class at each level and for the whole design
CELL_CLASSES_WORK := $(HANDOFF_WORK)/cell_classes
cell_classes = env CELL_DB=$(BUILD_ROOT)/$(1)/6_final.odb CELL_NETLIST=$(2) CELL_ROWS=$(CELL_CLASSES_WORK)/$(1).rows \
  $(HANDOFF_PNR) scripts/cell_classes.tcl

.PHONY: cell-classes test-cell-classes
cell-classes:
	@$(call handoff_missing,$(foreach level,ack_slice ack_coalescer,$(BUILD_ROOT)/$(level)/6_final.odb $(BUILD_ROOT)/$(level)/1_synth.v))
	@echo "cell-classes: ack_slice"
	@$(call logged,$(CELL_CLASSES_WORK)/ack_slice.log,$(call cell_classes,ack_slice,$(BUILD_ROOT)/ack_slice/1_synth.v))
	@echo "cell-classes: ack_coalescer and the whole design"
	@$(call logged,$(CELL_CLASSES_WORK)/ack_coalescer.log,CELL_PARTS=$(CELL_CLASSES_WORK)/ack_slice.rows \
	  CELL_RST=$(CHECKS_DIR)/cell_classes.rst $(call cell_classes,ack_coalescer,$(BUILD_ROOT)/ack_coalescer/1_synth.v))

# Show that the count refuses a netlist that does not belong to the database
test-cell-classes:
	@mkdir -p $(CELL_CLASSES_WORK)/tests
	@echo "test-cell-classes: the slice database with the top's synthesized netlist"
	@$(call expect_failure,cell_classes,$(CELL_CLASSES_WORK)/tests/wrong_netlist.log,does not belong,\
	  $(subst $(CELL_CLASSES_WORK)/ack_slice.rows,$(CELL_CLASSES_WORK)/tests/wrong_netlist.rows,\
	    $(call cell_classes,ack_slice,$(BUILD_ROOT)/ack_coalescer/1_synth.v)))
