# Slice state checker runs
# Include after tools/tools.mk and flow/flow.mk.

TB_BUILD ?= $(BUILD_ROOT)/tbh
TB_NETLIST ?= $(BUILD_ROOT)/ack_coalescer/1_synth.v
TB_SEED ?= 1

# Files and runs of the bench, as the sign-off reads them from design.json
json_list = $(shell python3 -c 'import json, sys; d = json.load(open("design.json")); print(*$(1))')
TB_RTL := $(call json_list,d["files"])
TB_SLICE_RTL := $(call json_list,[f for f in d["files"] if f.startswith(("rtl/common/", "rtl/slice/"))])
TB_FILES := $(call json_list,d["bench"]["files"])
TB_RUNS := $(call json_list,[p.replace(" ", ":") for p in d["bench"]["plusargs"]])
TB_PERIOD := $(call json_list,[d["clocks"][0]["period_ns"]])
TB_CELLS := $(TB_BUILD)/cells/kit_cells.v scripts/scan_shift/clock_gate_cells.v

# Faults planted by +test=fault, each with the assertion that must report it
TB_FAULTS := queue_range queue_overflow queue_underflow credit_range credit_return credit_send \
  event_range event_overflow event_reserved

.PHONY: tb-checker tb-checker-gates test-tb-checker

# Cell models for the clock gate and buffer cells that the RTL instantiates
$(TB_BUILD)/cells/kit_cells.v: tb/tb.mk
	@mkdir -p $(@D)
	@echo "tb: writing cell models from $(words $(LIBS)) Liberty files"
	@yosys -q -p "$(foreach lib,$(LIBS),read_liberty -ignore_miss_func -ignore_redef $(lib);) write_verilog -noattr $@"

# Run every bench run with the checker bound, on one file list:
# $(call tb_runs,NAME,FILE_LIST)
define tb_runs
	@status=0; for run in $(TB_RUNS); do \
	  log=$(TB_BUILD)/$(1)/$$(echo $$run | tr -d '+' | tr ':=,' '_-_').log; \
	  echo "tb: $(1) run $$run"; \
	  $(call simulate,$(2),ack_coalescer_tb,$(TB_SEED),,ACK_SLICE_CHECKER,on) $$(echo $$run | tr ':' ' ') \
	    +period_ns=$(TB_PERIOD) > $$log 2>&1; rc=$$?; \
	  if [ $$rc -ne 0 ] || [ "$$(tail -n 1 $$log)" != "BENCH PASS" ]; then \
	    echo "tb: $(1) run $$run FAILED (exit $$rc), see $$log"; grep -m 5 -E 'ERROR|a_[a-z_]+:' $$log; status=1; fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "tb: $(1) FAILED"; else echo "tb: $(1) passed with the checker in every slice"; fi; \
	exit $$status
endef

# Bench runs on the RTL with the checker in every slice
tb-checker: $(TB_BUILD)/cells/kit_cells.v
	@mkdir -p $(TB_BUILD)/rtl
	@printf '%s\n' $(TB_CELLS) $(TB_RTL) $(TB_FILES) > $(TB_BUILD)/rtl/files.f
	$(call tb_runs,rtl,$(TB_BUILD)/rtl/files.f)

# The same runs on the top's netlist over the slice RTL, from an unknown start
tb-checker-gates: $(TB_BUILD)/cells/kit_cells.v
	@test -r $(TB_NETLIST) || { echo "tb: cannot read $(TB_NETLIST)"; exit 1; }
	@mkdir -p $(TB_BUILD)/gates
	@printf '%s\n' $(TB_CELLS) $(TB_SLICE_RTL) $(TB_NETLIST) $(filter-out rtl/%,$(TB_FILES)) \
	  > $(TB_BUILD)/gates/files.f
	$(call tb_runs,gates,$(TB_BUILD)/gates/files.f)

# Each fault must stop the run with its own assertion, and the run without a
# fault must pass
test-tb-checker: $(TB_BUILD)/cells/kit_cells.v
	@mkdir -p $(TB_BUILD)/faults
	@printf '%s\n' $(TB_CELLS) $(TB_RTL) $(TB_FILES) > $(TB_BUILD)/faults/files.f
	@echo "test-tb-checker: fault run without a fault"
	@$(call simulate,$(TB_BUILD)/faults/files.f,ack_coalescer_tb,$(TB_SEED),,ACK_SLICE_CHECKER ACK_SLICE_FAULTS,on) \
	  +test=fault +fault=none +period_ns=$(TB_PERIOD) > $(TB_BUILD)/faults/none.log 2>&1 && \
	  test "$$(tail -n 1 $(TB_BUILD)/faults/none.log)" = "BENCH PASS" || \
	  { echo "test-tb-checker: the run without a fault failed, see $(TB_BUILD)/faults/none.log"; exit 1; }
	@status=0; for fault in $(TB_FAULTS); do \
	  log=$(TB_BUILD)/faults/$$fault.log; \
	  echo "test-tb-checker: fault $$fault"; \
	  if $(call simulate,$(TB_BUILD)/faults/files.f,ack_coalescer_tb,$(TB_SEED),,ACK_SLICE_CHECKER ACK_SLICE_FAULTS,on) \
	    +test=fault +fault=$$fault +period_ns=$(TB_PERIOD) > $$log 2>&1; then \
	    echo "test-tb-checker: fault $$fault passed, see $$log"; status=1; \
	  elif ! grep -m 1 "a_$$fault:" $$log; then \
	    echo "test-tb-checker: fault $$fault failed without a_$$fault, see $$log"; status=1; \
	  fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "test-tb-checker: FAILED"; else echo "test-tb-checker: every assertion fired on its fault"; fi; \
	exit $$status
