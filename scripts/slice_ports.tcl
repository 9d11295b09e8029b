# Slice port groups alone

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default ne ""} { return $default }
  error "slice_ports: no $name in the environment"
}
set views [setting CHECK_VIEWS]
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set results [setting FLAT_RESULTS]
set sdc [setting FLAT_SDC constraints/ack_slice_$mode.sdc]
set_thread_count [setting THREADS]

# Read the corner's cells, the slice netlist and its parasitics
foreach lib [setting LIBS] {
  set path [string map [list _SS_ _${corner}_] $lib]
  if {![file readable $path]} { error "slice_ports: no $corner library $path" }
  read_liberty $path
}
foreach lib [setting MACRO_LIBS] { read_liberty $lib }
set netlist [file join $views ack_slice.v]
set spef [file join $views ack_slice.spef]
foreach file [list $netlist $spef $sdc] {
  if {![file readable $file]} { error "slice_ports: cannot read $file" }
}
read_verilog $netlist
link_design ack_slice

# Read the parasitics before and after the constraints, because the budgets
# count from the mean clock arrival and the loads need the parasitics again
set ::clock_tree_built 1
read_spef $spef
read_sdc $sdc
read_spef $spef
set_propagated_clock [all_clocks]

# Worst slack of each port group
if {$mode eq "func"} {
  set groups {
    desc_in {desc_valid desc_data[*]} desc_out {desc_credit[*] desc_open}
    evt_in {evt_credit} evt_valid_out {evt_valid} evt_data_out {evt_data[*]}
    cfg_in {cfg_ack_delay[*] cfg_cnp_threshold[*] cfg_byte_threshold[*]}
    tick_in {tick} rst_n_in {rst_n}
  }
} else {
  set groups {scan_in {scan_in[*]} scan_out {scan_out[*]}}
}
set check [expr {$corner eq "SS" ? "max" : "min"}]
set failures 0
set channel [open $results w]
foreach {group names} $groups {
  set ports [get_ports $names]
  if {![llength $ports]} { error "slice_ports: no ports $names" }
  set way [expr {[string match *_in $group] ? "-from" : "-to"}]
  set ends [find_timing_paths $way $ports -path_delay $check -group_path_count 1]
  if {![llength $ends]} { error "slice_ports: no $check path $way $group" }
  set slack [get_property [lindex $ends 0] slack]
  set result [expr {$slack >= 0 ? "PASS" : "FAIL"}]
  if {$slack < 0} { incr failures }
  puts [format "%-10s %-6s %-6s %-4s %8.1f %s" $group $mode $corner $check $slack $result]
  puts $channel [join [list $group $mode $corner $check [format %.1f $slack] $result] |]
}
close $channel
puts "slice_ports: mode $mode, corner $corner: $failures of [expr {[llength $groups] / 2}] groups failed"
if {$failures} { exit 1 }
