# ack_slice hold repair on the extracted routed layout

source flow/lib/common.tcl
source flow/lib/stages.tcl
source flow/ack_slice/setup.tcl
set_thread_count $::env(THREADS)
load_corner_stage 5_route

# Time the routed wires as extracted
read_extracted_parasitics 5_route
puts [format "eco: before, setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

# Pad the ends that come within the hold margin, then place and route the new buffers
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
set drc_report $::env(BUILD_DIR)/reports/5_3_eco.drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
check_placement -verbose

# Check the rules and save, then extract again
global_connect
set markers [count_drc_markers $drc_report]
save_stage 5_3_eco
if {$markers > 0} {
  error "eco: $markers markers left, listed in $drc_report"
}
read_extracted_parasitics 5_3_eco
puts [format "eco: after, setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
