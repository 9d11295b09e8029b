# Clock network power
# Include after scripts/checks.mk.

# Activity of the testbench's workload run at 1.25 GHz, as the sign-off's power check writes it in a
# whole run (make signoff). Between whole runs, make it for each level, one run at a time, with
#   env -u LIBS signoff run signoff/LEVEL.toml --only power -j 4 --out build/signoff/LEVEL.power
# and give SLICE_ACTIVITY and TOP_ACTIVITY as build/signoff/LEVEL.power/activity/activity.tcl.
SLICE_ACTIVITY ?= $(BUILD_ROOT)/signoff/ack_slice_1250mhz/activity/activity.tcl
TOP_ACTIVITY ?= $(BUILD_ROOT)/signoff/ack_coalescer_1250mhz/activity/activity.tcl
SLICE_TT_LIB ?= $(BUILD_ROOT)/ack_slice/views/ack_slice_TT.lib
POWER_LEVELS := ack_slice ack_coalescer flat
POWER_ENV = $(CHECK_ENV) SLICE_ACTIVITY=$(SLICE_ACTIVITY) TOP_ACTIVITY=$(TOP_ACTIVITY) SLICE_LIB=$(SLICE_TT_LIB)

.PHONY: clock-power test-clock-power

# Clock network power of each level and of the flat design, at TT in functional mode
clock-power: check-views
	@status=0; rm -f $(CHECK_VIEWS)/clock_power*.rows; \
	for level in $(POWER_LEVELS); do \
	  echo "clock-power: $$level"; \
	  $(call checked,$(CHECK_VIEWS)/logs/clock_power_$$level.log,env $(POWER_ENV) POWER_LEVEL=$$level \
	    POWER_RESULTS=$(CHECK_VIEWS)/clock_power_$$level.rows $(PNR_RUN) scripts/clock_power.tcl) || status=1; \
	  test -s $(CHECK_VIEWS)/clock_power_$$level.rows || { echo "clock-power: $$level gave no rows"; status=1; }; \
	done; \
	for level in $(POWER_LEVELS); do cat $(CHECK_VIEWS)/clock_power_$$level.rows 2>/dev/null; done \
	  > $(CHECK_VIEWS)/clock_power.rows; \
	echo "clock-power: slice $(SLICE_STAGE), top $(TOP_STAGE), mW at TT, rows in $(CHECK_VIEWS)/clock_power.rows"; \
	awk -F'|' 'BEGIN { printf "%-14s %-6s %7s %9s %9s %9s %9s\n", "level", "class", "cells", "internal", "switching", "leakage", "total" } \
	  { printf "%-14s %-6s %7s %9s %9s %9s %9s\n", $$1, $$2, $$3, $$4, $$5, $$6, $$7 }' $(CHECK_VIEWS)/clock_power.rows; \
	if [ $$status != 0 ]; then echo "clock-power: FAILED"; fi; exit $$status

# The script on bad inputs, each of which it must refuse: no activity file, no parasitics,
# and an activity file without the flip-flop and clock-gate clock pins. The last needs
# the slice's activity file.
POWER_TEST_DIR := $(TEST_DIR)/clock_power
test-clock-power: check-views
	@rm -rf $(POWER_TEST_DIR) && mkdir -p $(POWER_TEST_DIR)/no_parasitics
	@echo "test-clock-power: slice clock power without its activity file"
	@$(call expect_failure,clock_power,$(POWER_TEST_DIR)/no_activity.log,cannot read the slice activity file,env $(POWER_ENV) \
	  POWER_LEVEL=ack_slice SLICE_ACTIVITY=$(POWER_TEST_DIR)/missing.tcl \
	  POWER_RESULTS=$(POWER_TEST_DIR)/no_activity.rows $(PNR_RUN) scripts/clock_power.tcl)
	@echo "test-clock-power: slice clock power without parasitics"
	@ln -s $(abspath $(CHECK_VIEWS)/ack_slice.v) $(POWER_TEST_DIR)/no_parasitics/ack_slice.v
	@$(call expect_failure,clock_power,$(POWER_TEST_DIR)/no_parasitics.log,cannot read .*ack_slice.spef,env $(POWER_ENV) \
	  POWER_LEVEL=ack_slice CHECK_VIEWS=$(POWER_TEST_DIR)/no_parasitics \
	  POWER_RESULTS=$(POWER_TEST_DIR)/no_parasitics.rows $(PNR_RUN) scripts/clock_power.tcl)
	@echo "test-clock-power: slice clock power with no activity on the CLK pins"
	@test -r $(SLICE_ACTIVITY) || { echo "test-clock-power: cannot read $(SLICE_ACTIVITY)"; exit 1; }
	@sed '/\.CLK)" /d' $(SLICE_ACTIVITY) > $(POWER_TEST_DIR)/no_clock_pins.tcl
	@! cmp -s $(SLICE_ACTIVITY) $(POWER_TEST_DIR)/no_clock_pins.tcl
	@$(call expect_failure,clock_power,$(POWER_TEST_DIR)/no_clock_pins.log,clock network pins have no activity,env $(POWER_ENV) \
	  POWER_LEVEL=ack_slice SLICE_ACTIVITY=$(POWER_TEST_DIR)/no_clock_pins.tcl \
	  POWER_RESULTS=$(POWER_TEST_DIR)/no_clock_pins.rows $(PNR_RUN) scripts/clock_power.tcl)
	@echo "test-clock-power: the script refused every bad input"
