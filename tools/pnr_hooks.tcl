# laypnr settings of the layout stages

# Options that laypnr's commands take beyond OpenROAD's. Without a skew limit the tree builder
# spends skew on timing.
set cts_options [list -max_skew $::clock_max_skew]
if {[info exists ::clock_no_inverters] && $::clock_no_inverters} {
  lappend cts_options -no_inverters
}
if {[info exists ::clock_no_hold_wait] && $::clock_no_hold_wait} {
  lappend cts_options -no_tree_balance
}
if {[info exists ::clock_max_slew]} {
  lappend cts_options -max_slew $::clock_max_slew
}

# Leave out the repair against switching neighbours, which no limit asks for. At the top's
# global route it buffered 6,943 nets into or over the slices and overflowed the corridors.
set_signoff_parts -noise_cures 0

# Check a routed database for opens, dead ends, rings and joints in its metal
proc check_routed_wiring {} {
  set faults [check_wiring]
  if {$faults > 0} {
    error "check_routed_wiring: check_wiring found $faults faults"
  }
  puts "check_routed_wiring: no faults"
}
