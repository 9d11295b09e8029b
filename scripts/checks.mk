# Project checks beyond sign-off
# Include after tools/tools.mk, flow/flow.mk and flow/ack_coalescer.mk.

# Stages read, by level. The checks read the flow's databases and never rebuild them.
SLICE_STAGE ?= 3_place
TOP_STAGE ?= 3_place
CHECKS_DIR := $(BUILD_ROOT)/checks
CHECK_VIEWS := $(CHECKS_DIR)/slice_$(SLICE_STAGE).top_$(TOP_STAGE)
SRAM_LIBS := $(ack_slice_MACRO_LIBS)
SRAM_MODELS := tb/models/fakeram_256x64.v tb/models/fakeram7_256x32.v
CHECK_ENV = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) LIBS="$(LIBS)" MACRO_LIBS="$(SRAM_LIBS)" \
  CHECK_VIEWS=$(CHECK_VIEWS)

# Run a command with its output on the screen and in a log, and its exit code in LOG.rc:
# $(call checked,LOG,COMMAND)
checked = mkdir -p $(dir $(1)) && { { $(2); } 2>&1; echo $$? > $(1).rc; } | grep -v '^read ' | tee $(1); \
  test "$$(cat $(1).rc)" = 0

.PHONY: check-views check-flat check-scan-enable check-budgets check-clocks check-targets check-scan check-reset test-checks checks

# Netlist and parasitics of each level's stage
check-views:
	@for level in ack_slice ack_coalescer; do \
	  stage=$$(if [ $$level = ack_slice ]; then echo $(SLICE_STAGE); else echo $(TOP_STAGE); fi); \
	  macro_libs=$$(if [ $$level = ack_slice ]; then echo "$(SRAM_LIBS)"; fi); \
	  macro_lefs=$$(if [ $$level = ack_slice ]; then echo "$(ack_slice_MACRO_LEFS)"; else echo "$(ack_coalescer_MACRO_LEFS)"; fi); \
	  echo "checks: writing $$level netlist and parasitics from $(BUILD_ROOT)/$$level/$$stage.odb"; \
	  $(call checked,$(CHECK_VIEWS)/logs/export_$$level.log,env $(CHECK_ENV) LEVEL=$$level MACRO_LIBS="$$macro_libs" MACRO_LEFS="$$macro_lefs" \
	    CHECK_DB=$(BUILD_ROOT)/$$level/$$stage.odb $(PNR_RUN) scripts/export_level.tcl) || exit 1; \
	done

# Flat sessions, one per mode and corner, then one table: $(call flat_sessions,REPORT,SESSIONS).
# FLAT_SPEF_DIR=build/signoff on the command line times with the sign-off's parasitics in place
# of the levels' own.
FLAT_SESSIONS := func_SS shift_SS func_FF shift_FF
define flat_sessions
	@status=0; rm -f $(CHECK_VIEWS)/$(1)_*.rows; \
	for session in $(2); do \
	  echo "checks: flat $(1), mode $${session%_*}, corner $${session#*_}"; \
	  $(call checked,$(CHECK_VIEWS)/logs/$(1)_$$session.log,env $(CHECK_ENV) FLAT_REPORT=$(1) \
	    FLAT_MODE=$${session%_*} FLAT_CORNER=$${session#*_} FLAT_RESULTS=$(CHECK_VIEWS)/$(1)_$$session.rows \
	    $(PNR_RUN) scripts/flat_timing.tcl) || status=1; \
	  test -s $(CHECK_VIEWS)/$(1)_$$session.rows || { echo "checks: session $$session gave no rows"; status=1; }; \
	done; \
	echo "checks: flat $(1) of slice $(SLICE_STAGE) and top $(TOP_STAGE)"; \
	for session in $(2); do cat $(CHECK_VIEWS)/$(1)_$$session.rows 2>/dev/null; done | awk -F'|' '{ printf "%-26s %-6s %-6s %-32s %-8s %s\n", $$1, $$2, $$3, $$4, $$5, $$6 }'; \
	if [ $$status != 0 ]; then echo "checks: flat $(1) FAILED"; else echo "checks: flat $(1) passed"; fi; \
	exit $$status
endef

# Flat setup at SS, hold at SS and FF, in both modes
check-flat: check-views
	$(call flat_sessions,timing,$(FLAT_SESSIONS))

# Insertion delay by slice and macro class and skew at SS and FF, clock-pin slew at every corner
CLOCK_SESSIONS := $(FLAT_SESSIONS) func_TT shift_TT
check-clocks: check-views
	$(call flat_sessions,clocks,$(CLOCK_SESSIONS))

# scan_en with its case analysis removed, to every scan enable and clock-gate test enable:
# setup at SS and hold at FF, against the shift period and the flow's multicycle budget
check-scan-enable: check-views
	$(call flat_sessions,scan_enable,$(FLAT_SESSIONS))

# Top-side share of each slice port group: setup at SS and hold at FF in both modes
check-budgets: check-views
	$(call flat_sessions,budgets,$(FLAT_SESSIONS))
	@status=0; for session in $(FLAT_SESSIONS); do \
	  echo "checks: slice port groups alone, mode $${session%_*}, corner $${session#*_}"; \
	  $(call checked,$(CHECK_VIEWS)/logs/slice_ports_$$session.log,env $(CHECK_ENV) MACRO_LIBS="$(SRAM_LIBS)" \
	    FLAT_MODE=$${session%_*} FLAT_CORNER=$${session#*_} FLAT_RESULTS=$(CHECK_VIEWS)/slice_ports_$$session.rows \
	    $(PNR_RUN) scripts/slice_ports.tcl) || status=1; \
	done; exit $$status

# SLVT share, hold cells, slice utilization and channel widths
# The specification sets slice utilization at RTL freeze, so it is read after global
# placement, before the clock tree and timing repair add cells.
check-targets: check-views
	@$(call checked,$(CHECK_VIEWS)/logs/floorplan_ack_slice.log,env $(ack_slice_ENV) FLOORPLAN_LEVEL=ack_slice \
	  FLOORPLAN_DEF=$(BUILD_ROOT)/ack_slice/3_1_gplace.def FLOORPLAN_LEGAL=0 $(CHECK_RUN) scripts/check_floorplan.tcl)
	@$(call checked,$(CHECK_VIEWS)/logs/floorplan_ack_coalescer.log,env $(ack_coalescer_ENV) \
	  FLOORPLAN_LEVEL=ack_coalescer FLOORPLAN_DEF=$(BUILD_ROOT)/ack_coalescer/$(TOP_STAGE).def \
	  $(CHECK_RUN) scripts/check_floorplan.tcl)
	@echo "checks: design targets of slice $(SLICE_STAGE) and top $(TOP_STAGE)"
	@$(call checked,$(CHECK_VIEWS)/logs/design_targets.log,env $(CHECK_ENV) TARGET_RESULTS=$(CHECK_VIEWS)/targets.rows \
	  SLICE_FLOORPLAN_LOG=$(CHECK_VIEWS)/logs/floorplan_ack_slice.log \
	  TOP_FLOORPLAN_LOG=$(CHECK_VIEWS)/logs/floorplan_ack_coalescer.log $(PNR_RUN) scripts/design_targets.tcl)

# Cell models for simulation, from the kit's Liberty; the clock gate's are written by hand
CELL_MODELS := $(CHECKS_DIR)/cells/kit_cells.v scripts/scan_shift/clock_gate_cells.v
$(CHECKS_DIR)/cells/kit_cells.v: scripts/checks.mk
	@mkdir -p $(@D)
	@echo "checks: writing cell models from $(words $(LIBS)) Liberty files"
	@yosys -q -p "$(foreach lib,$(LIBS),read_liberty -ignore_miss_func -ignore_redef $(lib);) write_verilog -noattr $@"

# Scan shift through every chain of the slice, then of the top over four slices
SCAN_DIR := $(CHECK_VIEWS)/scan
check-scan: check-views $(CHECKS_DIR)/cells/kit_cells.v
	@mkdir -p $(SCAN_DIR)/ack_slice $(SCAN_DIR)/ack_coalescer
	@echo "checks: tracing the scan chains"
	@python3 scripts/scan_shift/chains.py --top ack_slice --out $(SCAN_DIR)/ack_slice/chains.svh \
	  $(CHECK_VIEWS)/ack_slice.v > $(SCAN_DIR)/ack_slice/chains.txt; \
	  status=$$?; cat $(SCAN_DIR)/ack_slice/chains.txt; exit $$status
	@python3 scripts/scan_shift/chains.py --top ack_coalescer --reg-chains 16 --out $(SCAN_DIR)/ack_coalescer/chains.svh \
	  $(CHECK_VIEWS)/ack_coalescer.v $(CHECK_VIEWS)/ack_slice.v > $(SCAN_DIR)/ack_coalescer/chains.txt; \
	  status=$$?; cat $(SCAN_DIR)/ack_coalescer/chains.txt; exit $$status
	@printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(CHECK_VIEWS)/ack_slice.v scripts/scan_shift/scan_tb.sv \
	  > $(SCAN_DIR)/ack_slice/files.f
	@printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(CHECK_VIEWS)/ack_slice.v $(CHECK_VIEWS)/ack_coalescer.v \
	  scripts/scan_shift/scan_tb.sv > $(SCAN_DIR)/ack_coalescer/files.f
	@echo "checks: scan shift of ack_slice"
	@$(call checked,$(SCAN_DIR)/ack_slice/sim.log,$(call simulate,$(SCAN_DIR)/ack_slice/files.f,scan_tb,1,$(SCAN_DIR)/ack_slice))
	@echo "checks: scan shift of ack_coalescer"
	@$(call checked,$(SCAN_DIR)/ack_coalescer/sim.log,$(call simulate,$(SCAN_DIR)/ack_coalescer/files.f,scan_tb,1,$(SCAN_DIR)/ack_coalescer,SCAN_TOP))

# Four-state reset of the top from an unknown state, on its RTL and on its
# synthesized netlist over the slice RTL. The design's own assertions are off:
# from an unknown start they fire before the reset pipeline has filled.
RESET_DIR := $(CHECKS_DIR)/reset
RESET_NETLIST ?= $(BUILD_ROOT)/ack_coalescer/1_synth.v
RESET_SEED ?= 1
FULL_RTL := $(ack_slice_RTL) $(filter-out $(ack_slice_RTL),$(ack_coalescer_RTL))
check-reset: $(CHECKS_DIR)/cells/kit_cells.v
	@mkdir -p $(RESET_DIR)
	@test -r $(RESET_NETLIST) || { echo "checks: cannot read $(RESET_NETLIST)"; exit 1; }
	@printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(FULL_RTL) scripts/reset_xcheck/reset_tb.sv > $(RESET_DIR)/rtl.f
	@printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(ack_slice_RTL) $(RESET_NETLIST) scripts/reset_xcheck/reset_tb.sv \
	  > $(RESET_DIR)/netlist.f
	@echo "checks: four-state reset of the RTL"
	@$(call checked,$(RESET_DIR)/rtl.log,$(call simulate,$(RESET_DIR)/rtl.f,reset_tb,$(RESET_SEED)))
	@echo "checks: four-state reset of $(RESET_NETLIST) over the slice RTL"
	@$(call checked,$(RESET_DIR)/netlist.log,$(call simulate,$(RESET_DIR)/netlist.f,reset_tb,$(RESET_SEED)))

checks:
	$(MAKE) -k check-flat check-scan-enable check-budgets check-clocks check-targets check-scan check-reset

# Flat setup and hold at the 1.125 GHz grade on the same layouts, in a folder of its own
.PHONY: check-flat-1125
check-flat-1125:
	env CLK_PERIOD_PS=888.9 $(MAKE) check-flat CHECK_VIEWS=$(CHECK_VIEWS)_1125mhz

# Each check on a bad input, which it must fail
TEST_DIR := $(CHECKS_DIR)/tests
test-checks: check-views $(CHECKS_DIR)/cells/kit_cells.v
	@rm -rf $(TEST_DIR) && mkdir -p $(TEST_DIR)
	@echo "test-checks: flat timing against a 400 ps clock"
	@$(call expect_failure,flat_timing,$(TEST_DIR)/flat.log,^setup_wns_ps .* FAIL$$,env $(CHECK_ENV) CLK_PERIOD_PS=400 \
	  FLAT_REPORT=timing FLAT_MODE=func FLAT_CORNER=SS FLAT_RESULTS=$(TEST_DIR)/flat.rows \
	  $(PNR_RUN) scripts/flat_timing.tcl)
	@grep -E '^setup_wns_function_ps .* FAIL$$' $(TEST_DIR)/flat.log || \
	  { echo "test-checks: the function's own setup margin passed at 400 ps, see $(TEST_DIR)/flat.log"; exit 1; }
	@echo "test-checks: port-group budgets against a 400 ps clock"
	@$(call expect_failure,flat_budgets,$(TEST_DIR)/budgets.log,^desc_in_share .* FAIL$$,env $(CHECK_ENV) CLK_PERIOD_PS=400 \
	  FLAT_REPORT=budgets FLAT_MODE=func FLAT_CORNER=SS FLAT_RESULTS=$(TEST_DIR)/budgets.rows \
	  $(PNR_RUN) scripts/flat_timing.tcl)
	@echo "test-checks: scan_en against a shift period of 1 ns"
	@sed 's/^set clk_period 10000$$/set clk_period 1000/' constraints/ack_coalescer_shift.sdc > $(TEST_DIR)/fast_shift.sdc
	@grep -q '^set clk_period 1000$$' $(TEST_DIR)/fast_shift.sdc
	@$(call expect_failure,flat_scan_enable,$(TEST_DIR)/scan_enable.log,^scan_en_setup_.* FAIL$$,env $(CHECK_ENV) \
	  FLAT_REPORT=scan_enable FLAT_MODE=shift FLAT_CORNER=SS FLAT_SDC=$(TEST_DIR)/fast_shift.sdc \
	  FLAT_RESULTS=$(TEST_DIR)/scan_enable.rows $(PNR_RUN) scripts/flat_timing.tcl)
	@echo "test-checks: slice port groups against a 400 ps clock"
	@$(call expect_failure,slice_ports,$(TEST_DIR)/slice_ports.log,^cfg_in .* FAIL$$,env $(CHECK_ENV) MACRO_LIBS="$(SRAM_LIBS)" \
	  CLK_PERIOD_PS=400 FLAT_MODE=func FLAT_CORNER=SS FLAT_RESULTS=$(TEST_DIR)/slice_ports.rows \
	  $(PNR_RUN) scripts/slice_ports.tcl)
	@echo "test-checks: flat timing without parasitics"
	@mkdir -p $(TEST_DIR)/no_parasitics
	@$(call expect_failure,flat_timing,$(TEST_DIR)/flat_spef.log,cannot read .*parasitics,env $(CHECK_ENV) \
	  FLAT_REPORT=timing FLAT_MODE=func FLAT_CORNER=SS FLAT_SPEF_DIR=$(TEST_DIR)/no_parasitics \
	  FLAT_RESULTS=$(TEST_DIR)/flat_spef.rows $(PNR_RUN) scripts/flat_timing.tcl)
	@echo "test-checks: clock table against a 5 ps clock-path slew limit"
	@{ cat constraints/ack_coalescer_func.sdc; echo 'set_max_transition -clock_path 5 [all_clocks]'; } \
	  > $(TEST_DIR)/clock_slew.sdc
	@$(call expect_failure,flat_timing,$(TEST_DIR)/clocks.log,^clock_pin_slew_ps .* FAIL$$,env $(CHECK_ENV) \
	  FLAT_REPORT=clocks FLAT_MODE=func FLAT_CORNER=TT FLAT_SDC=$(TEST_DIR)/clock_slew.sdc \
	  FLAT_RESULTS=$(TEST_DIR)/clocks.rows $(PNR_RUN) scripts/flat_timing.tcl)
	@echo "test-checks: design targets with every RVT slice cell swapped to SLVT"
	@mkdir -p $(TEST_DIR)/slvt
	@sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(CHECK_VIEWS)/ack_slice.v > $(TEST_DIR)/slvt/ack_slice.v
	@cp $(CHECK_VIEWS)/ack_coalescer.v $(TEST_DIR)/slvt/
	@$(call expect_failure,design_targets,$(TEST_DIR)/targets.log,^slvt_pct_flat .* FAIL$$,env $(CHECK_ENV) \
	  CHECK_VIEWS=$(TEST_DIR)/slvt TARGET_RESULTS=$(TEST_DIR)/targets.rows \
	  SLICE_FLOORPLAN_LOG=$(CHECK_VIEWS)/logs/floorplan_ack_slice.log \
	  TOP_FLOORPLAN_LOG=$(CHECK_VIEWS)/logs/floorplan_ack_coalescer.log $(PNR_RUN) scripts/design_targets.tcl)
	@echo "test-checks: scan shift with one slice flip-flop's scan enable tied low"
	@mkdir -p $(TEST_DIR)/scan
	@awk '!done && /^ SDFH/ { flop = 1 } flop && !done && sub(/\.SE\([^)]*\)/, ".SE(1'"'"'b0)") { done = 1 } { print }' \
	  $(CHECK_VIEWS)/ack_slice.v > $(TEST_DIR)/scan/ack_slice.v
	@grep -q "SE(1'b0)" $(TEST_DIR)/scan/ack_slice.v
	@cp $(SCAN_DIR)/ack_slice/chains.svh $(TEST_DIR)/scan/
	@printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(TEST_DIR)/scan/ack_slice.v scripts/scan_shift/scan_tb.sv \
	  > $(TEST_DIR)/scan/files.f
	@$(call expect_failure,scan_shift,$(TEST_DIR)/scan.log,chains failed,$(call simulate,$(TEST_DIR)/scan/files.f,scan_tb,1,$(TEST_DIR)/scan))
	@echo "test-checks: reset with s_axi_bvalid left out of the register reset"
	@mkdir -p $(TEST_DIR)/reset
	@sed '0,/s_axi_bvalid <= 1.b0;/{/s_axi_bvalid <= 1.b0;/d}' rtl/top/ack_axi_regs.sv > $(TEST_DIR)/reset/ack_axi_regs.sv
	@! cmp -s rtl/top/ack_axi_regs.sv $(TEST_DIR)/reset/ack_axi_regs.sv
	@printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(subst rtl/top/ack_axi_regs.sv,$(TEST_DIR)/reset/ack_axi_regs.sv,$(FULL_RTL)) \
	  scripts/reset_xcheck/reset_tb.sv > $(TEST_DIR)/reset/files.f
	@$(call expect_failure,reset_xcheck,$(TEST_DIR)/reset.log,s_axi_bvalid .* FAIL,$(call simulate,$(TEST_DIR)/reset/files.f,reset_tb,1))
	@echo "test-checks: every check failed on its bad input"

# Run a check that must fail, and fail unless it does, with the expected message:
# $(call expect_failure,NAME,LOG,PATTERN,COMMAND)
expect_failure = if { $(4); } > $(2) 2>&1; then echo "test-checks: $(1) passed a bad input, see $(2)"; exit 1; fi; \
  grep -E '$(3)' $(2) || { echo "test-checks: $(1) failed, but not with '$(3)', see $(2)"; exit 1; }; \
  echo "test-checks: $(1) failed as expected"

# Flow timing of each level and mode against the sign-off's and the flat check's, after
# make signoff. It fails where the flow reads a figure more than 5 ps kinder than sign-off.
.PHONY: correlation test-correlation
correlation:
	$(MAKE) modes-ack_slice modes-ack_coalescer
	@$(call checked,$(CHECKS_DIR)/logs/correlation.log,python3 scripts/correlation.py --build $(BUILD_ROOT) \
	  --views $(CHECK_VIEWS) --run $(DOC_RUN) --out $(CHECKS_DIR)/correlation)

# Show that the table fails a flow that reads hold 20 ps kinder than sign-off
test-correlation:
	@mkdir -p $(TEST_DIR)
	@$(call expect_failure,correlation,$(TEST_DIR)/correlation.log,ack_coalescer +func +hold +FF .*flow kinder,\
	  python3 scripts/correlation.py --build tests/cases/correlation/build --views tests/cases/correlation/views \
	  --grade '' --run test --out $(TEST_DIR)/correlation)

# Budget and clock tables of the Integration notes, from the flat checks of the final layouts, and
# the README's targets and the Release notes' figures, from the records of release run DOC_RUN.
# The run's commit is read from its hand-off manifest, not from the checkout.
# DOC_TABLES_FLAGS="--no-function-rows --no-drc-draws" accepts a run made before the flat check
# wrote the function's own setup rows and before the extra DRC draws, and marks those figures as
# not in the run.
DOC_RUN ?= local
DOC_TABLES_FLAGS ?=
RELEASE_TABLES = python3 scripts/release_tables.py --run $(DOC_RUN) --build $(BUILD_ROOT) --views $(CHECK_VIEWS) \
  --views-1125 $(CHECK_VIEWS)_1125mhz --cell-classes $(CHECKS_DIR)/cell_classes.rst $(DOC_TABLES_FLAGS)
.PHONY: doc-tables test-doc-tables
doc-tables: cell-classes
	@commit=$$($(RELEASE_TABLES) --show-commit) || { echo "$$commit"; exit 1; }; \
	  python3 scripts/doc_tables.py --views $(CHECK_VIEWS) --run $(DOC_RUN) --commit $$commit --out doc/generated && \
	  { echo ".. Run $(DOC_RUN) at commit $$commit."; cat $(CHECKS_DIR)/cell_classes.rst; } > doc/generated/cell_classes.rst
	@echo "doc-tables: wrote doc/generated/cell_classes.rst"
	@$(RELEASE_TABLES)

# The release tables from a slice report without its power figure, which the generator must refuse
DOC_TESTS := $(CHECKS_DIR)/tests/doc_tables
test-doc-tables: CHECK_VIEWS = $(CHECKS_DIR)/slice_6_final.top_6_final
test-doc-tables:
	@rm -rf $(DOC_TESTS) && mkdir -p $(DOC_TESTS)
	@echo "test-doc-tables: $(BUILD_ROOT)/signoff/ack_slice/report.json without power_mw"
	@python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["figures"]["power_mw"]; \
	  json.dump(report, open(sys.argv[2], "w"), indent=1)' $(BUILD_ROOT)/signoff/ack_slice/report.json $(DOC_TESTS)/ack_slice.json
	@printf '%s\n' file,sha256,stage,run,commit,tree ack_slice/ack_slice.gds,0,6_final,test,0000000000000000000000000000000000000000,clean \
	  > $(DOC_TESTS)/MANIFEST.csv
	@cp README.md doc/release_notes.rst doc/integration.rst $(DOC_TESTS)/
	@$(call expect_failure,release_tables,$(DOC_TESTS)/missing_figure.log,$(DOC_TESTS)/ack_slice.json has no figure power_mw$$,\
	  $(RELEASE_TABLES) --run test --manifest $(DOC_TESTS)/MANIFEST.csv --record ack_slice=$(DOC_TESTS)/ack_slice.json \
	    --readme $(DOC_TESTS)/README.md --notes $(DOC_TESTS)/release_notes.rst --integration $(DOC_TESTS)/integration.rst)
	@cmp -s README.md $(DOC_TESTS)/README.md && cmp -s doc/release_notes.rst $(DOC_TESTS)/release_notes.rst && \
	  cmp -s doc/integration.rst $(DOC_TESTS)/integration.rst || \
	  { echo "test-doc-tables: the generator wrote a document after failing"; exit 1; }

# Scan hops of each level by clock branch and by direction of clock arrival at FF and SS
HOPS_SLICE_STAGE ?= 6_final
HOPS_TOP_STAGE ?= 6_final
.PHONY: scan-hops test-scan-hops
scan-hops:
	@mkdir -p $(CHECKS_DIR)
	@env $(ack_slice_ENV) HOPS_STAGE=$(HOPS_SLICE_STAGE) $(PNR_RUN) scripts/scan_hops.tcl \
	  > $(CHECKS_DIR)/scan_hops_ack_slice.log 2>&1 || \
	  { echo "scan-hops: ack_slice failed, see $(CHECKS_DIR)/scan_hops_ack_slice.log"; exit 1; }
	@grep '^scan_hops' $(CHECKS_DIR)/scan_hops_ack_slice.log
	@env $(ack_coalescer_ENV) HOPS_STAGE=$(HOPS_TOP_STAGE) $(PNR_RUN) scripts/scan_hops.tcl \
	  > $(CHECKS_DIR)/scan_hops_ack_coalescer.log 2>&1 || \
	  { echo "scan-hops: ack_coalescer failed, see $(CHECKS_DIR)/scan_hops_ack_coalescer.log"; exit 1; }
	@grep '^scan_hops' $(CHECKS_DIR)/scan_hops_ack_coalescer.log

# The hop count on a missing database, which it must fail
test-scan-hops:
	@mkdir -p $(CHECKS_DIR)/tests
	@$(call expect_failure,scan_hops,$(CHECKS_DIR)/tests/scan_hops_missing.log,cannot read,\
	  env $(ack_slice_ENV) BUILD_DIR=$(CHECKS_DIR)/tests/no_build HOPS_STAGE=6_final $(PNR_RUN) scripts/scan_hops.tcl)

# Hold buffers of each level by the clock branches of their worst hold path at FF, and flat.
# Run on the routed stages (SLICE_STAGE=6_final TOP_STAGE=6_final), whose parasitics it reads.
# The top reads the slice's timing views from BUILD_ROOT, so that they match its layout.
HOLD_SDC_DIR ?= constraints
.PHONY: hold-branches
hold-branches:
	@mkdir -p $(CHECKS_DIR)/hold_branches
	@for item in ack_slice:$(SLICE_STAGE) ack_coalescer:$(TOP_STAGE); do \
	  level=$${item%%:*}; stage=$${item#*:}; log=$(CHECKS_DIR)/hold_branches/$$level.log; \
	  if [ $$level = ack_slice ]; then macro_libs="$(SRAM_LIBS)"; parts=; \
	  else macro_libs=$(abspath $(BUILD_ROOT)/ack_slice/views/ack_slice_SS.lib); parts=$(CHECKS_DIR)/hold_branches/ack_slice.rows; fi; \
	  echo "hold-branches: $$level from $(BUILD_ROOT)/$$level/$$stage.odb"; \
	  env MACRO_LIBS="$$macro_libs" HOLD_PARTS="$$parts" HOLD_DB=$(BUILD_ROOT)/$$level/$$stage.odb \
	    HOLD_SPEF=$(BUILD_ROOT)/$$level/$$stage.spef HOLD_SDC=$(HOLD_SDC_DIR)/$${level}_func.sdc \
	    HOLD_RESULTS=$(CHECKS_DIR)/hold_branches/$$level.rows $(PNR_RUN) scripts/hold_branches.tcl > $$log 2>&1 || \
	    { grep '^Error' $$log; echo "hold-branches: $$level failed, see $$log"; exit 1; }; \
	  sed -n '/by class at FF/,/^  all /p;/^hold_branches: whole design/,/^  all /p' $$log; \
	done

# Each SRAM's clock gate and clock slew, its lead on its read-data registers and on the
# flip-flops that launch its inputs at SS and FF, and the slacks of its pins
.PHONY: sram-clocks
sram-clocks:
	@mkdir -p $(CHECKS_DIR)
	@env $(ack_slice_ENV) SRAM_STAGE=$(SLICE_STAGE) $(PNR_RUN) scripts/sram_clocks.tcl > $(CHECKS_DIR)/sram_clocks.log 2>&1 || \
	  { grep '^Error' $(CHECKS_DIR)/sram_clocks.log; echo "sram-clocks: failed, see $(CHECKS_DIR)/sram_clocks.log"; exit 1; }
	@sed -n '/^macro /,/^sram_clocks:/p' $(CHECKS_DIR)/sram_clocks.log | tee $(CHECKS_DIR)/sram_clocks.txt

# Failing setup endpoints of each level by path class, in functional mode at SS. The top reads the
# slice views beside the databases, so that they match its layout. PATH_MARGIN=N takes in the
# endpoints under N ps instead, for a stage that has none failing.
PATH_STAGE ?= 4_cts
PATH_BUILD ?= $(BUILD_ROOT)
PATH_LEVELS ?= ack_slice ack_coalescer
PATH_VIEWS ?= $(PATH_BUILD)/ack_slice/views
PATH_MARGIN ?= 0
PATH_DIR := $(CHECKS_DIR)/path_classes
.PHONY: path-classes test-path-classes
path-classes:
	@mkdir -p $(PATH_DIR)
	@for level in $(PATH_LEVELS); do \
	  database=$(PATH_BUILD)/$$level/$(PATH_STAGE).odb; log=$(PATH_DIR)/$$level.$(PATH_STAGE).log; \
	  if [ $$level = ack_slice ]; then macro_libs="$(ack_slice_MACRO_LIBS)"; macro_lefs="$(ack_slice_MACRO_LEFS)"; \
	  else macro_libs=$(abspath $(PATH_VIEWS)/ack_slice_SS.lib); macro_lefs=$(abspath $(PATH_VIEWS)/ack_slice.lef); fi; \
	  echo "path-classes: $$level from $$database"; \
	  env LEVEL=$$level BUILD_DIR=$(PATH_DIR)/$$level MACRO_LIBS="$$macro_libs" MACRO_LEFS="$$macro_lefs" \
	    PATH_DB=$$database PATH_MARGIN=$(PATH_MARGIN) $(PNR_RUN) scripts/path_classes.tcl > $$log 2>&1 || \
	    { grep -E '^(Error|\[ERROR)' $$log; echo "path-classes: $$level failed, see $$log"; exit 1; }; \
	  sed -n '/^path_classes: /,$$p' $$log | tee $(PATH_DIR)/$$level.$(PATH_STAGE).txt; \
	done

# The classes on a missing database, which they must fail
test-path-classes:
	@mkdir -p $(CHECKS_DIR)/tests
	@$(call expect_failure,path_classes,$(CHECKS_DIR)/tests/path_classes_missing.log,cannot read .*4_cts.odb,\
	  env LEVEL=ack_slice BUILD_DIR=$(CHECKS_DIR)/tests/path_classes MACRO_LIBS="$(ack_slice_MACRO_LIBS)" \
	  PATH_DB=$(CHECKS_DIR)/tests/no_build/4_cts.odb $(PNR_RUN) scripts/path_classes.tcl)
