# Load duty of clock-gating candidates in the workload run
# Include after tb/tb.mk.

DUTY_BUILD ?= $(BUILD_ROOT)/duty
DUTY_DIR ?= $(DUTY_BUILD)
DUTY_PROBE ?= tb/duty/ack_duty_probe.sv
DUTY_TEST ?= workload
DUTY_CELLS := $(patsubst $(TB_BUILD)/%,$(DUTY_BUILD)/%,$(TB_CELLS))

.PHONY: duty test-duty

duty test-duty: THREADS = 4

# The sign-off's workload run on the RTL with the probe bound, its table in
# $(DUTY_DIR)/duty.txt. It fails unless the run passes and prints one table
# of the workload run.
duty:
	@$(MAKE) -s --no-print-directory TB_BUILD=$(DUTY_BUILD) $(DUTY_BUILD)/cells/kit_cells.v
	@mkdir -p $(DUTY_DIR)
	@rm -f $(DUTY_DIR)/duty.txt
	@printf '%s\n' $(DUTY_CELLS) $(TB_RTL) $(TB_FILES) $(DUTY_PROBE) > $(DUTY_DIR)/files.f
	@echo "duty: run +test=$(DUTY_TEST) with the probe, $(THREADS) threads"
	@start=$$(date +%s.%N); \
	$(call simulate,$(DUTY_DIR)/files.f,ack_coalescer_tb,$(TB_SEED)) +test=$(DUTY_TEST) \
	  +period_ns=$(TB_PERIOD) > $(DUTY_DIR)/run.log 2>&1; rc=$$?; \
	echo "duty: run took $$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }") s, exit $$rc, log $(DUTY_DIR)/run.log"; \
	test $$rc -eq 0 || { echo "duty: the run failed (exit $$rc)"; exit 1; }
	@test "$$(grep -c '^DUTY TABLE BEGIN$$' $(DUTY_DIR)/run.log)" = 1 && \
	  test "$$(grep -c '^DUTY TABLE END$$' $(DUTY_DIR)/run.log)" = 1 || \
	  { echo "duty: the run printed no table, or more than one"; exit 1; }
	@test "$$(sed -n '/^DUTY TABLE BEGIN$$/{x;p;q};h' $(DUTY_DIR)/run.log)" = "BENCH PASS" || \
	  { echo "duty: the run did not end in BENCH PASS before the table"; exit 1; }
	@grep -q '^Clock-gating candidates: load duty in run test=workload,' $(DUTY_DIR)/run.log || \
	  { echo "duty: the table is not of the workload run: $$(grep -m 1 -o 'in run test=[^,]*' $(DUTY_DIR)/run.log)"; \
	    exit 1; }
	@sed -n '/^DUTY TABLE BEGIN$$/,/^DUTY TABLE END$$/{/^DUTY TABLE /d;p}' $(DUTY_DIR)/run.log > $(DUTY_DIR)/duty.txt
	@cat $(DUTY_DIR)/duty.txt
	@echo "duty: table in $(DUTY_DIR)/duty.txt"

# The check on bad inputs, each of which it must refuse: a passing run that is
# not the workload, a failing run, and a probe that prints no table
duty_fails = if $(MAKE) --no-print-directory duty $(2) > $(DUTY_BUILD)/test/$(1).log 2>&1; then \
  echo "test-duty: $(1) passed, see $(DUTY_BUILD)/test/$(1).log"; exit 1; fi; \
  grep '$(3)' $(DUTY_BUILD)/test/$(1).log || \
  { echo "test-duty: $(1) failed, but not with '$(3)', see $(DUTY_BUILD)/test/$(1).log"; exit 1; }; \
  echo "test-duty: $(1) failed as expected"

test-duty:
	@mkdir -p $(DUTY_BUILD)/test
	@echo "test-duty: the axi run in place of the workload"
	@$(call duty_fails,axi,DUTY_TEST=axi DUTY_DIR=$(DUTY_BUILD)/test/axi,is not of the workload run)
	@echo "test-duty: a run of an unknown test, which fails"
	@$(call duty_fails,unknown,DUTY_TEST=no_such_test DUTY_DIR=$(DUTY_BUILD)/test/unknown,did not end in BENCH PASS)
	@echo "test-duty: a probe without its final block"
	@sed 's/^  final begin$$/  initial if (1'"'"'b0) begin/' $(DUTY_PROBE) > $(DUTY_BUILD)/test/no_table.sv
	@! cmp -s $(DUTY_PROBE) $(DUTY_BUILD)/test/no_table.sv
	@$(call duty_fails,no_table,DUTY_PROBE=$(DUTY_BUILD)/test/no_table.sv DUTY_DIR=$(DUTY_BUILD)/test/no_table,printed no table)
	@echo "test-duty: every bad input refused"
