# ack_coalescer global route and repair on its wires

source flow/lib/common.tcl
source flow/lib/stages.tcl
source flow/ack_coalescer/setup.tcl
source flow/ack_coalescer/clock_report.tcl
source flow/ack_coalescer/regions.tcl
source flow/ack_coalescer/scan_sources.tcl
set_thread_count $::env(THREADS)
load_corner_stage 4_cts

# Settings of the tool layer
source $::env(PNR_HOOKS)

# Shift-mode budget for scan_en
set_multicycle_path -setup -start $scan_enable_cycles -from [get_ports scan_en]
set_multicycle_path -hold -start [expr {$scan_enable_cycles - 1}] -from [get_ports scan_en]
set scan_sources [scan_sources]

# Route globally; overflow stops the stage
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_adjustment
global_route -congestion_report_file $::env(BUILD_DIR)/reports/5_1_grt.congestion.rpt -verbose
estimate_parasitics -global_routing
report_clock_tree 5_1_grt.routed
puts "groute: on global routes, setup [worst_slack -max] ps, hold [worst_slack -min] ps"

# Repair on the global routes, then place and route the changes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $early_hold_margin
adopt_free_cells
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/reports/5_1_grt.congestion.rpt
check_placement -verbose

# Report and save
estimate_parasitics -global_routing
global_connect
check_supplies
check_scan_sources $scan_sources
report_clock_tree 5_1_grt
report_slice_clocks 5_1_grt
report_stage 5_1_grt
report_wire_length -summary -global_route
save_stage 5_1_grt
