# ack_coalescer repair on the extracted routed layout

source flow/lib/common.tcl
source flow/lib/stages.tcl
source flow/ack_coalescer/setup.tcl
source flow/ack_coalescer/regions.tcl
source flow/ack_coalescer/scan_sources.tcl
source flow/ack_coalescer/clock_report.tcl
source flow/ack_coalescer/balance.tcl
set_thread_count $::env(THREADS)
load_corner_stage 5_route

# Settings of the tool layer
source $::env(PNR_HOOKS)

# Shift-mode budget for scan_en
set_multicycle_path -setup -start $scan_enable_cycles -from [get_ports scan_en]
set_multicycle_path -hold -start [expr {$scan_enable_cycles - 1}] -from [get_ports scan_en]
set scan_sources [scan_sources]

# Count slew, capacitance and fanout violators, and report them with the slack at both corners
proc report_eco {when} {
  set limits {}
  foreach kind {max_slew max_capacitance max_fanout} {
    with_output_to_variable text { report_check_types -$kind -violators }
    lappend limits $kind [regexp -all -line {\(VIOLATED\)} $text]
  }
  puts [format "eco: %s, setup %.1f ps at slow, hold %.1f ps at slow and %.1f ps at fast, %s" $when \
    [worst_slack -max -scene slow] [worst_slack -min -scene slow] [worst_slack -min -scene fast] \
    [join [lmap {kind count} $limits { format "%s violators %d" $kind $count }] ", "]]
}

# Time the routed wires as extracted
read_extracted_parasitics 5_route
report_eco before
set cells_before [llength [[ord::get_db_block] getInsts]]

# Balance the clock gates and then the taps on the extracted wires, and route the changes
report_taps before
global_route -start_incremental
balance_gates $clock_delay_cell $gate_balance_corners $gate_delay_step
balance_taps $clock_delay_cell [expr {-$register_clock_offset}]
adopt_free_cells
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(BUILD_DIR)/reports/5_3_balance.drc.rpt -droute_end_iter 64 -verbose 1
read_extracted_parasitics 5_3_balance
report_taps "after the delay cells"
fine_balance_taps [expr {-$register_clock_offset}]
report_taps after
report_eco "after the clock taps"

# Repair limits, setup and hold on the extracted wires, then place the new cells in their
# regions and route them
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
adopt_free_cells
detailed_placement
global_route -end_incremental
set drc_report $::env(BUILD_DIR)/reports/5_3_eco.drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
check_placement -verbose
set added [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]
puts "eco: $added cells added"

# Check the rules and the scan inputs, and save, then extract again
global_connect
check_scan_sources $scan_sources
set markers [count_drc_markers $drc_report]
save_stage 5_3_eco
if {$markers > 0} {
  error "eco: $markers markers left, listed in $drc_report"
}
read_extracted_parasitics 5_3_eco
fine_balance_gates $clock_balance_corners
save_stage 5_3_eco
report_eco after
