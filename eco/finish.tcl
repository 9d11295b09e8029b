# ECO layout: database, netlist and timing

source flow/lib/common.tcl
source flow/lib/stages.tcl
source flow/$::env(LEVEL)/setup.tcl
set_thread_count $::env(THREADS)
set stage 6_final

# Read the spliced layout and save it
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_corner_libraries
read_def $::env(BUILD_DIR)/$stage.def
write_db $::env(BUILD_DIR)/$stage.odb
write_verilog -remove_cells {TAPCELL* FILLER*} $::env(BUILD_DIR)/$stage.v
puts "eco: wrote $::env(BUILD_DIR)/$stage.odb and $stage.v"

# Time the extracted layout as the level's own final stage does. Link both corners
# before the constraints, as the flow's stages do.
report_worst_slack -max
read_tree_constraints
set_routing_layers -signal $::min_route_layer-$::max_route_layer -clock $::clock_layers
source $::env(PNR_HOOKS)
if {$::env(LEVEL) eq "ack_coalescer"} {
  source flow/ack_coalescer/clock_report.tcl
  set_multicycle_path -setup -start $scan_enable_cycles -from [get_ports scan_en]
  set_multicycle_path -hold -start [expr {$scan_enable_cycles - 1}] -from [get_ports scan_en]
}
check_supplies
remove_fillers
read_extracted_parasitics $stage
if {$::env(LEVEL) eq "ack_slice"} { check_scan $stage }
report_clock_tree $stage
if {$::env(LEVEL) eq "ack_coalescer"} { report_slice_clocks $stage }
report_stage $stage
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 3 -format full_clock_expanded \
    > $::env(BUILD_DIR)/reports/$stage.setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 3 -format full_clock_expanded \
    > $::env(BUILD_DIR)/reports/$stage.hold_$corner.rpt
  puts [format "eco: %s corner, setup %.1f ps, hold %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $::env(BUILD_DIR)/reports/$stage.electrical.rpt

# The ECO's new paths: the worst setup and hold through each net that the ECO routed, tie
# nets aside, at each corner
set channel [open $::env(BUILD_DIR)/reports/$stage.eco_paths.rpt w]
puts $channel [format "%-36s %-6s %10s %10s" net corner setup_ps hold_ps]
foreach name [split [string trim [read_file $::env(BUILD_DIR)/eco_nets.txt]] \n] {
  if {[string match *_tie_lo $name]} continue
  set net [get_nets -quiet $name]
  if {$net eq ""} { error "eco: no net $name to report" }
  foreach corner {slow fast} {
    set figures {}
    foreach kind {max min} {
      set path [find_timing_paths -through $net -path_delay $kind -corner $corner]
      lappend figures [expr {$path eq "" ? "none" : [format "%.1f" [get_property $path slack]]}]
    }
    puts $channel [format "%-36s %-6s %10s %10s" $name $corner {*}$figures]
  }
}
close $channel
puts "eco: paths through the routed nets in $::env(BUILD_DIR)/reports/$stage.eco_paths.rpt"
