# Ieperlee-ACK build

.DEFAULT_GOAL := place

include tools/tools.mk
include flow/flow.mk
include flow/ack_coalescer.mk
include flow/clock_tree.mk
include scripts/checks.mk
include scripts/clock_power.mk
include flow/handoff.mk
include eco/eco.mk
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

# Function checks of the sign-off on RTL and testbench
.PHONY: function-%
function-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/$*.function

# Constraint and tap checks of the sign-off on the placed layout
.PHONY: early-%
early-%: build/%/3_1_gplace.odb
	$(SIGNOFF) run signoff/$*.toml --early build/$*/3_1_gplace.def -j $(SIGNOFF_JOBS)

# Continuous integration. The function checks and the layouts run side by side,
# each at its own pinned thread count.
.PHONY: ci ci-layout
ci:
	@echo "ci: function checks of both levels and of ECO 1, and both levels through global placement with equivalence"
	$(MAKE) eco-source
	$(MAKE) -j 5 function-ack_slice function-ack_coalescer eco-function-ack_slice eco-function-ack_coalescer ci-layout
	@echo "ci: slice state checker on the RTL and on the top's netlist, and on planted faults"
	$(MAKE) tb-checker tb-checker-gates test-tb-checker
	@echo "ci: early sign-off of both levels"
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

# Whole sign-off: release 1.4's layouts and ECO 1 on them, the sign-off of the base and the ECO
# configurations at both levels, then the own checks on the ECO layouts and the flow's
# correlation with sign-off there. Like the hand-off, it writes only under build/, so that a
# release run leaves the checkout clean. The top is made in a second make call, which then
# takes its slice views from the routed slice. Every part runs, and the target fails if any
# failed.
.PHONY: signoff
signoff:
	$(MAKE) gds-ack_slice
	$(MAKE) slice-views gds-ack_coalescer
	$(MAKE) eco-source eco-ack_slice eco-slice-views eco-synth eco-ack_coalescer
	@status=0; \
	$(SIGNOFF) run signoff/ack_slice.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(SIGNOFF) run signoff/ack_coalescer.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(SIGNOFF) run signoff/ack_slice_eco1.toml -j $(SIGNOFF_JOBS) --out $(ECO_ROOT)/signoff/ack_slice || status=1; \
	$(SIGNOFF) run signoff/ack_coalescer_eco1.toml -j $(SIGNOFF_JOBS) --out $(ECO_ROOT)/signoff/ack_coalescer || status=1; \
	$(MAKE) eco-checks || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: some part failed"; fi; exit $$status
