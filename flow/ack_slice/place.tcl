# ack_slice global placement

source flow/lib/common.tcl
source flow/ack_slice/setup.tcl
set_thread_count $::env(THREADS)
load_stage 2_floorplan

# Place, then stitch the chains by location
global_placement -timing_driven -routability_driven -density $place_density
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
