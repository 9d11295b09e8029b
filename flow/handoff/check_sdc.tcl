# Written constraints read alone

source flow/lib/common.tcl
set sdc $::env(OUT_SDC)
file mkdir $::env(BUILD_DIR)/logs

# Refuse any line that would call the sign-off's helper
foreach line [split [read_file $sdc] \n] {
  if {[regexp {^\s*source\s|at_mean_arrival|mean_clock_arrival|clock_tree_built} $line]} {
    error "check_sdc: $sdc still needs the sign-off's helper: $line"
  }
}

# Read it on the routed level, in a session that has never seen the helper
read_libraries
read_db $::env(LEVEL_DB)
if {[info commands at_mean_arrival] ne ""} {
  error "check_sdc: the session already knows at_mean_arrival"
}
set log $::env(BUILD_DIR)/logs/check_sdc.[file rootname [file tail $sdc]].log
log_begin $log
read_sdc $sdc
log_end
fail_on_warnings $log "written constraints $sdc"
set clocks [llength [all_clocks]]
if {!$clocks} {
  error "check_sdc: $sdc defines no clock"
}
puts "check_sdc: $sdc reads without warnings, $clocks clocks"
