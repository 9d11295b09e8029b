# ack_slice fill, checks and final database

source flow/lib/common.tcl
source flow/lib/stages.tcl
source flow/ack_slice/setup.tcl
set_thread_count $::env(THREADS)
load_corner_stage 5_3_eco

# Fill every gap in the rows
filler_placement $filler_cells
global_connect
check_placement -verbose
source flow/lib/spares.tcl
report_spare_groups $::env(BUILD_DIR)/reports/6_final.spares.rpt 5.0

# Check supplies and rules
check_supplies
set drc_report $::env(BUILD_DIR)/reports/6_final.drc.rpt
set markers [count_drc_markers $drc_report]
if {$markers > 0} {
  error "finish: $markers markers, listed in $drc_report"
}
puts "finish: rules clean"

# Save before extraction, which drops the router's patches
save_stage 6_final
write_verilog -remove_cells {TAPCELL* FILLER*} $::env(BUILD_DIR)/6_final.v

# Time the extracted layout; the stage report leaves the fillers out
remove_fillers
read_extracted_parasitics 6_final
check_scan 6_final
report_clock_tree 6_final
report_stage 6_final
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 3 -format full_clock_expanded \
    > $::env(BUILD_DIR)/reports/6_final.setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 3 -format full_clock_expanded \
    > $::env(BUILD_DIR)/reports/6_final.hold_$corner.rpt
  puts [format "finish: %s corner, setup %.1f ps, hold %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $::env(BUILD_DIR)/reports/6_final.electrical.rpt
