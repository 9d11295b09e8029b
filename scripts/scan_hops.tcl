# Scan hops by clock branch, direction and predicted hold

source flow/lib/common.tcl
source flow/lib/stages.tcl
source flow/$::env(LEVEL)/setup.tcl
source scripts/scan_order.tcl
set_thread_count $::env(THREADS)
set stage $::env(HOPS_STAGE)
set database $::env(BUILD_DIR)/$stage.odb
if {![file readable $database]} { error "scan_hops: cannot read $database" }
if {![regexp {^(4_cts|5_|6_final)} $stage]} { error "scan_hops: $stage has no clock tree, so its hops have no direction" }

# Time with the tree propagated, on the stage's extracted wires or, before routing, on placement
load_corner_stage $stage
set spef $::env(BUILD_DIR)/$stage.spef
if {[file readable $spef]} {
  read_spef $spef
  set parasitics $spef
} elseif {$stage eq "4_cts"} {
  estimate_parasitics -placement
  set parasitics "placement estimate"
} else {
  error "scan_hops: cannot read $spef"
}

# Count the hops of every chain, each hop by its flops' clock arrivals at FF and SS
set level_ps 2.0
set chains [trace_scan_chains]
set flops 0
foreach chain $chains {
  foreach segment [lindex $chain 1] { incr flops [llength [lindex $segment 2]] }
}
if {!$flops} { error "scan_hops: no scan flip-flops in $database" }
set figures [scan_hop_figures [scan_segments $chains] $level_ps]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts "scan_hops: $flops scan flip-flops in [llength $chains] chains of $database, parasitics from $parasitics"
puts "scan_hops: direction by clock arrival at the launching flop less the capturing one, level within $level_ps ps"
puts "scan_hops: padded means a predicted hold slack at FF under $scan_model(threshold) ps before padding"
puts [format "scan_hops: %-14s %-6s %6s %16s %6s %16s %6s" kind corner total later_to_earlier level earlier_to_later padded]
set padded 0
foreach kind {same_gate free gate_to_gate free_to_gate gate_to_free} {
  foreach corner {ff ss} {
    set row [lmap direction {later level earlier} { scan_figure $figures $corner,$kind,$direction }]
    set count [expr {$corner eq "ff" ? [scan_figure $figures padded,$kind] : ""}]
    puts [format "scan_hops: %-14s %-6s %6d %16d %6d %16d %6s" $kind [string toupper $corner] \
      [tcl::mathop::+ {*}$row] {*}$row $count]
  }
  incr padded [scan_figure $figures padded,$kind]
}
puts "scan_hops: $padded hops predicted to need hold padding at FF"
puts [format "scan_hops: chain wire %.1f um, QN to SI and port to pin" [expr {double([dict get $figures wire]) / $dbu}]]
