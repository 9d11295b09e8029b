# Clock tree pictures of the routed levels
# Include after tools/tools.mk and flow/flow.mk.

CLOCK_TREE_DIR := $(BUILD_ROOT)/tree_picture
CLOCK_TREE_LEVELS := ack_slice ack_coalescer
CLOCK_TREE_STAGE ?= 6_final
# Each level's clock port and image width; the top's clk_reg comes from the divider's clock gate
ack_slice_CLOCK_TREE_ENV := CLOCK_PORT=clk
ack_slice_CLOCK_TREE_WIDTH := 1600
ack_coalescer_CLOCK_TREE_ENV := CLOCK_PORT=clk CLOCK_DIVIDER='u_clk_div.u_gate.*' CLOCK_DIVIDED=clk_reg
ack_coalescer_CLOCK_TREE_WIDTH := 2400

# Trace a level's clock tree from a database into CLOCK_TREE_DIR, then draw it:
# $(call clock_tree_picture,LEVEL,DATABASE,IMAGE)
clock_tree_picture = env $($(1)_CLOCK_TREE_ENV) CLOCK_LEVEL=$(1) CLOCK_DB=$(2) CLOCK_TREE_OUT=$(CLOCK_TREE_DIR)/$(1).tree \
    $(PNR_RUN) flow/lib/clock_tree_picture.tcl && \
  python3 flow/lib/clock_tree_picture.py $(CLOCK_TREE_DIR)/$(1).tree $(3) --width $($(1)_CLOCK_TREE_WIDTH)

# Pictures of each level's clock tree over its layout, committed as doc/images/LEVEL_clock_tree.png
# with this rule as their generator: flow/lib/clock_tree_picture.tcl traces the tree in the
# place-and-route tool and flow/lib/clock_tree_picture.py draws it with KLayout's Python module.
# They are redrawn only on request, because the release runs must leave the checkout clean,
# and they read the routed databases without making them.
CLOCK_TREE_TARGETS := $(addprefix clock-tree-picture-,$(CLOCK_TREE_LEVELS))
.PHONY: clock-tree-pictures $(CLOCK_TREE_TARGETS) test-clock-tree-pictures
clock-tree-pictures: $(CLOCK_TREE_TARGETS)

$(CLOCK_TREE_TARGETS): clock-tree-picture-%:
	@test -f $(BUILD_ROOT)/$*/$(CLOCK_TREE_STAGE).odb || \
	  { echo "clock_tree: no $(BUILD_ROOT)/$*/$(CLOCK_TREE_STAGE).odb, route $* first"; exit 1; }
	@mkdir -p doc/images
	@$(call logged,$(CLOCK_TREE_DIR)/logs/$*.log,$(call clock_tree_picture,$*,$(BUILD_ROOT)/$*/$(CLOCK_TREE_STAGE).odb,doc/images/$*_clock_tree.png))

# Show that the tracing refuses a level without its clock port: the routed slice, asked for a port
# that it lacks
test-clock-tree-pictures:
	@rm -rf $(CLOCK_TREE_DIR)/tests && mkdir -p $(CLOCK_TREE_DIR)/tests
	@test -f $(BUILD_ROOT)/ack_slice/$(CLOCK_TREE_STAGE).odb || \
	  { echo "test-clock-tree-pictures: no $(BUILD_ROOT)/ack_slice/$(CLOCK_TREE_STAGE).odb, route ack_slice first"; exit 1; }
	@if env CLOCK_LEVEL=ack_slice CLOCK_PORT=clk_missing CLOCK_DB=$(BUILD_ROOT)/ack_slice/$(CLOCK_TREE_STAGE).odb \
	    CLOCK_TREE_OUT=$(CLOCK_TREE_DIR)/tests/no_port.tree $(PNR_RUN) flow/lib/clock_tree_picture.tcl \
	    > $(CLOCK_TREE_DIR)/tests/no_port.log 2>&1; then \
	  echo "test-clock-tree-pictures: traced a level without its clock port, see $(CLOCK_TREE_DIR)/tests/no_port.log"; exit 1; fi
	@grep 'no clock port clk_missing' $(CLOCK_TREE_DIR)/tests/no_port.log || \
	  { echo "test-clock-tree-pictures: failed, but not on the missing port, see $(CLOCK_TREE_DIR)/tests/no_port.log"; exit 1; }
	@test ! -e $(CLOCK_TREE_DIR)/tests/no_port.tree || \
	  { echo "test-clock-tree-pictures: wrote geometry for a level without its clock port"; exit 1; }
	@echo "test-clock-tree-pictures: refuses the level without its clock port as it should"
