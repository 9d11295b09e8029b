# Ieperlee-ACK build

.DEFAULT_GOAL := place

include tools/tools.mk
include flow/flow.mk
include flow/ack_coalescer.mk
include flow/clock_tree.mk
include scripts/checks.mk
include scripts/clock_power.mk
include flow/handoff.mk
include tb/tb.mk
include tb/duty/duty.mk
-include model/model.mk

SIGNOFF_JOBS ?= 4

# The flow exports LIBS to its tools, and the simulator's generated makefiles would link it
SIGNOFF = env -u LIBS signoff
LEVELS := ack_slice ack_coalescer

# Placed databases and pictures of both levels
.PHONY: place
place: place-ack_slice place-ack_coalescer picture-ack_slice picture-ack_coalescer

# Sign-off configurations: each level at 1.25 GHz and at 1.125 GHz, on one layout
GRADE_CONFIGS := ack_slice_1250mhz ack_coalescer_1250mhz ack_slice ack_coalescer
config_level = $(patsubst %_1250mhz,%,$(1))

# Function checks of the sign-off on RTL and testbench
.PHONY: function-%
function-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/$*.function

# Lock check of a configuration, with the check of its design file
.PHONY: lock-%
lock-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design --out build/signoff/$*.lock

# Constraint and tap checks of the sign-off on the placed layout, for each configuration
define early_config
.PHONY: early-$(1)
early-$(1): build/$(2)/3_1_gplace.odb
	$$(SIGNOFF) run signoff/$(1).toml --early build/$(2)/3_1_gplace.def -j $$(SIGNOFF_JOBS) --out build/signoff/$(1).early
endef
$(foreach config,$(GRADE_CONFIGS),$(eval $(call early_config,$(config),$(call config_level,$(config)))))

# Continuous integration. The function checks run once, on the 1.25 GHz configurations, whose
# bench clock is the faster; the layouts run beside them, each at its own pinned thread count.
.PHONY: ci ci-layout
ci:
	@echo "ci: lock check of every configuration, function checks of both levels, and both levels through global placement with equivalence"
	$(MAKE) -j 5 lock-ack_slice lock-ack_coalescer function-ack_slice_1250mhz function-ack_coalescer_1250mhz ci-layout
	@echo "ci: slice state checker on the RTL and on the top's netlist, and on planted faults"
	$(MAKE) tb-checker tb-checker-gates test-tb-checker
	@echo "ci: early sign-off of both levels at both speed grades"
	$(MAKE) -j 2 early-ack_slice_1250mhz early-ack_coalescer_1250mhz
	$(MAKE) -j 2 early-ack_slice early-ack_coalescer
	@echo "ci: floorplan and scan targets"
	$(MAKE) check-floorplan-ack_slice check-floorplan-ack_coalescer test-check-floorplan test-correlation
	@echo "ci: all checks passed"

ci-layout:
	$(MAKE) ci-ack_slice ci-ack_coalescer
	@for level in $(LEVELS); do \
	  test -f build/$$level/3_1_gplace.odb || { echo "ci: $$level was not placed"; exit 1; }; \
	  test $$(ls build/$$level/modes/*.pass 2>/dev/null | wc -l) -eq 2 || { echo "ci: $$level constraints failed"; exit 1; }; \
	  test -f build/$$level/equiv.pass || { echo "ci: $$level equivalence not proved"; exit 1; }; \
	done
	@echo "ci: both levels placed, constrained and proved equal to the RTL"

# Whole sign-off: one layout per level, built at 800 ps, signed off at 1.25 GHz and at
# 1.125 GHz, then the own checks, the flow's correlation with sign-off and the clock network
# power at 1.25 GHz, and the flat timing again at 1.125 GHz. Like the hand-off, it writes only
# under build/, so that a release run leaves the checkout clean. The top is made in a second
# make call, which then takes its slice views from the routed slice. Every part runs, and the
# target fails if any failed.
FINAL_STAGES = SLICE_STAGE=6_final TOP_STAGE=6_final
.PHONY: signoff signoff-configs disk-space
signoff: disk-space
	$(MAKE) gds-ack_slice
	$(MAKE) slice-views gds-ack_coalescer
	@status=0; \
	$(MAKE) -j 2 signoff-configs drc-draws || status=1; \
	$(MAKE) checks $(FINAL_STAGES) || status=1; \
	$(MAKE) correlation $(FINAL_STAGES) || status=1; \
	$(MAKE) clock-power test-clock-power $(FINAL_STAGES) || status=1; \
	$(MAKE) check-flat-1125 $(FINAL_STAGES) || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: some part failed"; fi; exit $$status

signoff-configs:
	@status=0; \
	for config in $(GRADE_CONFIGS); do \
	  $(SIGNOFF) run signoff/$$config.toml -j $(SIGNOFF_JOBS) || status=1; \
	done; exit $$status

# More draws of the DRC deck's windows on each level at 1.25 GHz, one seed at a time, beside
# the whole sign-offs. The sign-off itself draws its windows without a seed.
DRC_SEEDS ?= 2 3
DRC_JOBS ?= 6
DRC_DRAWS := $(foreach level,$(LEVELS),$(foreach seed,$(DRC_SEEDS),$(level)_1250mhz_seed$(seed)))
.PHONY: drc-draws
drc-draws:
	@status=0; \
	for draw in $(DRC_DRAWS); do \
	  config=$${draw%_seed*}; seed=$${draw##*_seed}; \
	  echo "drc-draws: $$config with seed $$seed"; \
	  $(SIGNOFF) run signoff/$$config.toml --only drc --seed $$seed -j $(DRC_JOBS) \
	    --out build/signoff/drc/$$draw || status=1; \
	done; exit $$status

# Free space under build/ before a whole run, which writes about 11 GB there
SIGNOFF_FREE_GB ?= 30
disk-space:
	@mkdir -p build
	@free=$$(df -Pk build/. | awk 'NR == 2 { print int($$4 / 1048576) }'); \
	  echo "disk-space: $$free GB free under build/, $(SIGNOFF_FREE_GB) GB needed"; \
	  test "$$free" -ge $(SIGNOFF_FREE_GB) || { echo "disk-space: FAIL, not enough free space for a whole run"; exit 1; }
