# ack_coalescer detailed route

source flow/lib/common.tcl
source flow/lib/stages.tcl
source flow/ack_coalescer/setup.tcl
set_thread_count $::env(THREADS)
load_corner_stage 5_1_grt

# Settings of the tool layer
source $::env(PNR_HOOKS)

# Shift-mode budget for scan_en
set_multicycle_path -setup -start $scan_enable_cycles -from [get_ports scan_en]
set_multicycle_path -hold -start [expr {$scan_enable_cycles - 1}] -from [get_ports scan_en]

# Route in detail; markers left at the end are reported and stop the flow
set drc_report $::env(BUILD_DIR)/reports/5_route.drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
set markers [count_drc_markers $drc_report]
puts "route: $markers markers after detailed routing"

# Save before any extraction, which drops the router's patches
save_stage 5_route
if {$markers > 0} {
  error "route: $markers markers left, listed in $drc_report"
}
