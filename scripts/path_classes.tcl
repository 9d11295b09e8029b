# Failing setup endpoints by path class

# Path classes by start and end, as regular expressions on the timer's pin and port names ({} for
# any), a name without a slash being a port. The first matching row wins, in this order: scan,
# ports, SRAM write-back, SRAM read to update, forwarding, queues, spine, register block, then
# other. Functional mode still times the shift paths, because the kit's scan flip-flops also
# have a setup check at SI without a condition on SE, so every hop of a chain counts as scan
# rather than in the class of its flip-flops. Port paths come next because the port budgets set their slack, and the SRAM
# inputs come before the classes that read the SRAM, so that every path into an address, data,
# enable or clock gate enable counts as a write-back, whatever launched it.
set classes {
  scan         {^scan_in\[|/scan_out\[}  {}
  scan         {}  {/SI$|/scan_in\[|^scan_out\[}
  ports        {^[^/]+$}  {}
  ports        {}  {^[^/]+$}
  sram_write   {}  {\.u_ram\.u_macro/(addr_in|wd_in|we_in|ce_in)|\.u_ram_cg\.u_icg/ENA$}
  sram_read    {^g_bank\[\d+\]\.u_pipe\.(u_ram\.u_macro/|read_data\[)}
               {^g_bank\[\d+\]\.u_pipe\.(read_data|wb_data|wb_armed|wb_write|ev_q|ev_valid|done_quiet)\W}
  forwarding   {^g_bank\[\d+\]\.u_pipe\.(s2_sel_young|s2_hit_old|wb_data|wb_armed|prev_data|prev_armed)\W}
               {^g_bank\[\d+\]\.u_pipe\.(wb_data|wb_armed|wb_write|ev_q|ev_valid|done_quiet)\W}
  forwarding   {}  {^g_bank\[\d+\]\.u_pipe\.(s2_sel_young|s2_hit_old|prev_data|prev_armed)\W}
  queues       {^(g_bank\[\d+\]\.u_queue|u_events|u_wheel)\.|^g_bank\[\d+\]\.u_pipe\.(wait_count|s1_op|s1_valid|s1_timer|u_op_cg)\W}  {}
  queues       {}  {^(g_bank\[\d+\]\.u_queue|u_events|u_wheel)\.|^g_bank\[\d+\]\.u_pipe\.(wait_count|s1_op|s1_valid|s1_timer|u_op_cg)\W}
  spine        {^(u_rst_(in|spine\d|corr\d)|u_(desc|evt|cfg|desc_credit|evt_credit)_(spine|corr)\d|u_dispatcher|u_event_arbiter|u_desc_input)\.}  {}
  spine        {}  {^(u_rst_(in|spine\d|corr\d)|u_(desc|evt|cfg|desc_credit|evt_credit)_(spine|corr)\d|u_dispatcher|u_event_arbiter|u_desc_input)\.}
  registers    {^(u_axi_regs|u_record_counters|u_tick_gen)\.|^cfg_(tick_period|ack_delay|cnp_threshold|byte_threshold)\[}  {}
  registers    {}  {^(u_axi_regs|u_record_counters|u_tick_gen)\.|^cfg_(tick_period|ack_delay|cnp_threshold|byte_threshold)\[}
}
set class_names {scan ports sram_write sram_read forwarding queues spine registers other}

source flow/lib/common.tcl
source flow/lib/stages.tcl
source flow/$::env(LEVEL)/setup.tcl
set_thread_count $::env(THREADS)
set level $::env(LEVEL)
set database $::env(PATH_DB)
set stage [file rootname [file tail $database]]
set margin [expr {[info exists ::env(PATH_MARGIN)] ? double($::env(PATH_MARGIN)) : 0.0}]
set sdc constraints/${level}_func.sdc
foreach path [concat $database $sdc $::env(MACRO_LIBS)] {
  if {![file readable $path]} { error "path_classes: cannot read $path" }
}
if {![regexp {^(3_|4_|5_|6_)} $stage]} { error "path_classes: $stage is no placed stage" }
set routed [regexp {^(5_|6_)} $stage]
set built [expr {![string match 3_* $stage]}]
file mkdir $::env(BUILD_DIR)/logs

# Load both corners and link them before the constraints, as the stages do
read_corner_libraries
read_db $database
source $::env(PNR_HOOKS)
report_worst_slack -max

# Read the functional constraints, with the tree propagated from the clock tree stage on
if {$built} { set ::clock_tree_built 1 }
read_constraints $sdc
if {$built} { set_propagated_clock [all_clocks] }

# Take the wires of a routed stage from its parasitics beside the database, or extract them as
# sign-off does where there are none. Before routing, estimate them from the placement.
if {$routed} {
  set spef [file rootname $database].spef
  if {![file readable $spef]} {
    set spef $::env(BUILD_DIR)/$stage.spef
    remove_fillers
    write_kit_spef $spef
  }
  read_spef $spef
  set parasitics "extracted wires of $spef"
} else {
  set_wire_rc -clock -layer $::clock_wire_layer
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "path_classes: $level $stage from $database, functional mode, setup at SS"
puts "path_classes: [expr {$built ? "propagated" : "ideal"}] clocks, $parasitics"

# Find the worst path of every endpoint under the margin. A full list would mean that the limit
# cut it short, so it fails.
set worst [find_timing_paths -path_delay max -scene slow -group_path_count 1 -sort_by_slack]
if {![llength $worst]} { error "path_classes: no setup path is timed in $database" }
set limit 200000
set paths [find_timing_paths -path_delay max -scene slow -group_path_count $limit -endpoint_path_count 1 \
  -slack_max $margin -sort_by_slack]
if {[llength $paths] >= $limit} { error "path_classes: the search stopped at its limit of $limit paths" }

# Name the class of a path by its start and end
proc path_class {start end} {
  foreach {name from to} $::classes {
    if {($from eq "" || [regexp -- $from $start]) && ($to eq "" || [regexp -- $to $end])} {
      return $name
    }
  }
  return other
}

# Count the cell stages of a path after its startpoint, buffers and inverters apart from gates
proc path_depth {path} {
  set gates 0
  set buffers 0
  foreach point [lrange [get_property $path points] 1 end] {
    set pin [get_property $point pin]
    if {[string first / [get_full_name $pin]] < 0 || [get_property $pin direction] ne "output"} continue
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[regexp {^(BUF|INV|HB|CKINV)} $cell]} { incr buffers } else { incr gates }
  }
  list $gates $buffers
}

# Class each endpoint by its worst path, which comes first in slack order
set counts [dict create]
set worst_paths [dict create]
set seen [dict create]
set others {}
foreach path $paths {
  set slack [get_property $path slack]
  if {$slack >= $margin} continue
  set end [get_full_name [get_property $path endpoint]]
  if {[dict exists $seen $end]} continue
  dict set seen $end 1
  set start [get_full_name [get_property $path startpoint]]
  set class [path_class $start $end]
  dict incr counts $class
  if {![dict exists $worst_paths $class]} {
    dict set worst_paths $class [list $slack {*}[path_depth $path] $start $end]
  }
  if {$class eq "other" && [llength $others] < 5} {
    lappend others [list $slack $start $end]
  }
}

# Table
set total [dict size $seen]
puts [format "path_classes: %d endpoints under %.1f ps, worst setup slack %.1f ps" $total $margin \
  [get_property [lindex $worst 0] slack]]
puts [format "%-11s %9s %9s %6s %8s  %s" class endpoints worst_ps gates buffers "worst path"]
foreach class $class_names {
  if {![dict exists $counts $class]} {
    puts [format "%-11s %9d %9s %6s %8s  %s" $class 0 - - - -]
    continue
  }
  lassign [dict get $worst_paths $class] slack gates buffers start end
  puts [format "%-11s %9d %9.1f %6d %8d  %s -> %s" $class [dict get $counts $class] $slack $gates $buffers $start $end]
}
foreach item $others {
  lassign $item slack start end
  puts [format "  other %7.1f ps  %s -> %s" $slack $start $end]
}
puts "  Gates are the combinational cells of the worst path other than buffers and inverters, which"
puts "  are counted apart. Each endpoint counts once, in the class of its own worst path."
puts "path_classes: $total endpoints in [dict size $counts] classes"
