# ack_slice global route and repair on its wires

source flow/lib/common.tcl
source flow/lib/stages.tcl
source flow/ack_slice/setup.tcl
set_thread_count $::env(THREADS)
load_corner_stage 4_cts

# Route globally; overflow stops the stage
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_adjustment
global_route -congestion_report_file $::env(BUILD_DIR)/reports/5_1_grt.congestion.rpt -verbose
estimate_parasitics -global_routing
puts "groute: on global routes, setup [worst_slack -max] ps, hold [worst_slack -min] ps"

# Repair on the global routes, then place and route the changes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/reports/5_1_grt.congestion.rpt
check_placement -verbose

# Report and save
estimate_parasitics -global_routing
global_connect
check_supplies
check_scan 5_1_grt
report_clock_tree 5_1_grt
report_stage 5_1_grt
save_stage 5_1_grt
