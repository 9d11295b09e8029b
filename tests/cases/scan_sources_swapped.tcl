# Scan check on swapped shift inputs

# Swap the shift inputs of two scan flops on the built clock tree, and expect the stage check
# to name both.
source flow/lib/common.tcl
source flow/ack_coalescer/scan_sources.tcl
read_libraries
read_db $::env(BUILD_DIR)/4_cts.odb
set before [scan_sources]

set block [ord::get_db_block]
set flops [lmap inst [$block getInsts] { expr {[string match SDF* [[$inst getMaster] getName]] ? $inst : [continue]} }]
set first [[lindex $flops 0] findITerm SI]
set second [[lindex $flops end] findITerm SI]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "test: swapped the shift inputs of [[lindex $flops 0] getName] and [[lindex $flops end] getName]"

if {![catch {check_scan_sources $before} message]} {
  error "test: check_scan_sources passed a swapped chain"
}
if {![string match "scan_sources: 2 scan inputs lost their source*" $message]} {
  error "test: check_scan_sources failed, but not on the two swapped inputs: $message"
}
puts "test: check_scan_sources rejects the swapped chain: $message"
