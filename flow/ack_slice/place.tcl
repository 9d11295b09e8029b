# ack_slice global placement

source flow/lib/common.tcl
source flow/ack_slice/setup.tcl
set_thread_count $::env(THREADS)
load_stage 2_floorplan

# Place, then stitch the chains by location
global_placement -timing_driven -routability_driven -density $place_density

# Add the spare groups at their units' centroids, before stitching, so that each
# spare flip-flop joins the chain that passes it
source flow/lib/spares.tcl
set spare_units {
  {bank0_update {^g_bank\[0\]\.u_pipe\.(wb_|ev_q|s2_)} 1}
  {bank1_update {^g_bank\[1\]\.u_pipe\.(wb_|ev_q|s2_)} 1}
  {bank2_update {^g_bank\[2\]\.u_pipe\.(wb_|ev_q|s2_)} 1}
  {bank3_update {^g_bank\[3\]\.u_pipe\.(wb_|ev_q|s2_)} 1}
  {bank0_read {^g_bank\[0\]\.u_pipe\.(s1_|read_data|prev_data)} 1}
  {bank1_read {^g_bank\[1\]\.u_pipe\.(s1_|read_data|prev_data)} 1}
  {bank2_read {^g_bank\[2\]\.u_pipe\.(s1_|read_data|prev_data)} 1}
  {bank3_read {^g_bank\[3\]\.u_pipe\.(s1_|read_data|prev_data)} 1}
  {wheel {^u_wheel\.} 2}
  {desc_queue {^g_bank\[[0-9]\]\.u_queue\.} 1}
  {event_queue {^u_events\.(g_entry|write_ptr|read_ptr|count|reserved)} 1}
  {record {^u_events\.evt_} 2}
  {config {^(cnp_threshold_q|byte_threshold_q|ack_delay_q)} 2}
}
set block [ord::get_db_block]
add_spare_groups $spare_units [[$block findBTerm clk] getNet] [[$block findBTerm scan_en] getNet]
source scripts/scan_stitch.tcl

# Buffer every port; buffer_ports passes over scan_en because of its case analysis
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net scan_en -buffer_name scan_en_port

# Repair slew, capacitance and fanout, which also builds the scan_en tree
estimate_parasitics -placement
repair_design

# Check and save
check_macros $macro_halo
check_scan 3_1_gplace
check_supplies 0
check_constraints 3_1_gplace
report_stage 3_1_gplace
save_stage 3_1_gplace
write_verilog -remove_cells {TAPCELL*} $::env(BUILD_DIR)/3_1_gplace.v
