# ack_coalescer detailed placement

source flow/lib/common.tcl
source flow/ack_coalescer/setup.tcl
set_thread_count $::env(THREADS)
source flow/ack_coalescer/regions.tcl
load_stage 3_1_gplace

# Legalize and improve
adopt_free_cells
detailed_placement
source flow/lib/spares.tcl
hold_spare_groups
improve_placement
optimize_mirroring
check_placement -verbose
report_spare_groups $::env(BUILD_DIR)/reports/3_place.spares.rpt 5.0

# Spine utilization: cells whose centre lies in the spine over the spine's rows
set block [ord::get_db_block]
set slices [lsort -integer -index 0 [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ack_slice"} continue
  list [[$inst getBBox] xMin] [[$inst getBBox] xMax]
}]]
set x0 [lindex $slices 1 1]
set x1 [lindex $slices 2 0]
set rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set width [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
  if {$width > 0} { set rows [expr {$rows + double($width) * [$box dy]}] }
}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$x >= $x0 && $x < $x1} { set cells [expr {$cells + double([$box dx]) * [$box dy]}] }
}
puts [format "flow: spine utilization %.1f%%" [expr {100.0 * $cells / $rows}]]

# Report and save
estimate_parasitics -placement
check_supplies
report_stage 3_place
save_stage 3_place
