# ack_coalescer global placement

source flow/lib/common.tcl
source flow/ack_coalescer/setup.tcl
set_thread_count $::env(THREADS)
load_stage 2_floorplan

# Estimate clock wires on M5, where the tree will run
set_wire_rc -clock -layer M5

# Buffer the inputs before placing. The port buffers are the only cells outside
# every region at the start; without them the placer gave that set no density
# penalty, and left its repair buffers over the slices (overflow 0.21).
# buffer_ports passes over scan_en because of its case analysis.
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_R
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net scan_en -buffer_name scan_en_port

# Place once without timing and stitch the chains by location. A timing-driven
# placement would first buffer the slices' scan_out nets towards the old ports.
global_placement -skip_io -density $place_density

# Add the spare groups at their units' centroids, before stitching, so that each
# spare flip-flop joins the chain that passes it
source flow/lib/spares.tcl
set spare_units {
  {registers {^u_axi_regs\.} 2}
  {dispatcher {^u_dispatcher\.} 2}
  {arbiter {^u_event_arbiter\.} 2}
  {spine {^u_[a-z_]+_spine[0-9]\.} 2}
}
set block [ord::get_db_block]

# Put the spare flip-flops on the scan enable net that the other flip-flops use
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} { set scan_flop $inst; break }
}
add_spare_groups $spare_units [[$block findBTerm clk] getNet] [[$scan_flop findITerm SE] getNet]
source flow/ack_coalescer/scan_chains.tcl
buffer_ports -outputs -buffer_cell BUFx2_ASAP7_75t_R

# Place for timing, with the spares held where they were made
set spares [lmap inst [$block getInsts] { expr {[string match spare_* [$inst getName]] ? $inst : [continue]} }]
foreach inst $spares { $inst setPlacementStatus FIRM }
global_placement -timing_driven -routability_driven -density $place_density
foreach inst $spares { $inst setPlacementStatus PLACED }

# Repair slew, capacitance and fanout, which also builds the scan_en tree
estimate_parasitics -placement
repair_design

# Check and save
check_macros [lindex $macro_halo 0]
check_supplies 0
check_constraints 3_1_gplace
report_stage 3_1_gplace
save_stage 3_1_gplace
write_verilog -remove_cells {TAPCELL*} $::env(BUILD_DIR)/3_1_gplace.v
