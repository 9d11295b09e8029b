# Ieperlee-ACK build

.DEFAULT_GOAL := place

include tools/tools.mk
include flow/flow.mk
include flow/ack_coalescer.mk
include scripts/checks.mk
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

# Continuous integration
.PHONY: ci
ci:
	@echo "ci: function checks"
	$(MAKE) function-ack_slice function-ack_coalescer
	@echo "ci: slice and top through global placement, with equivalence"
	$(MAKE) -k ci-ack_slice ci-ack_coalescer || true
	@for level in $(LEVELS); do \
	  test -f build/$$level/3_1_gplace.odb || { echo "ci: $$level was not placed"; exit 1; }; \
	  test $$(ls build/$$level/modes/*.pass 2>/dev/null | wc -l) -eq 2 || { echo "ci: $$level constraints failed"; exit 1; }; \
	done
	@test -f build/ack_coalescer/equiv.pass || { echo "ci: top equivalence not proved"; exit 1; }
	@if [ -f build/ack_slice/equiv.pass ]; then echo "ci: slice equivalence proved"; \
	elif grep -q '^equiv_gplace_slice ' signoff/pending; then \
	  echo "ci: slice equivalence not proved, a listed miss in signoff/pending"; \
	else echo "ci: slice equivalence not proved"; exit 1; fi
	@echo "ci: early sign-off of both levels"
	$(MAKE) early-ack_slice early-ack_coalescer
	@echo "ci: floorplan and scan targets"
	$(MAKE) check-floorplan-ack_slice check-floorplan-ack_coalescer test-check-floorplan
	@echo "ci: all checks passed"

# Whole sign-off of both levels, then the own checks on the final layouts. The top is made
# in a second make call, which then takes its slice views from the routed slice.
# Every part runs, and the target fails if any failed.
.PHONY: signoff
signoff:
	$(MAKE) gds-ack_slice
	$(MAKE) slice-views gds-ack_coalescer doc/images/ack_coalescer.png
	@status=0; \
	$(SIGNOFF) run signoff/ack_slice.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(SIGNOFF) run signoff/ack_coalescer.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) checks SLICE_STAGE=6_final TOP_STAGE=6_final || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: some part failed"; fi; exit $$status
