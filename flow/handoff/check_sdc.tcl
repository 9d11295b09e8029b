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

# Check the clock periods of the grade, as the timer holds them
set period $::env(SDC_CLK_PERIOD_PS)
set expected [dict create clk $period]
if {$::env(LEVEL) eq "ack_coalescer"} {
  dict set expected clk_reg [expr {2 * $period}]
}
foreach name [lsort [dict keys $expected]] {
  set clock [get_clocks -quiet $name]
  if {![llength $clock]} {
    error "check_sdc: $sdc defines no clock $name"
  }
  set found [get_property $clock period]
  set want [dict get $expected $name]
  if {abs($found - $want) > 0.01} {
    error [format "check_sdc: %s sets %s to a period of %.1f ps, not %s ps" $sdc $name $found $want]
  }
  puts [format "check_sdc: %s period %.1f ps, as the grade needs" $name $found]
}

# Check the top's half-period port budgets against the grade. No getter returns a port's
# external delay, so read it from the timer's report of the worst path through the port.
if {$::env(LEVEL) eq "ack_coalescer"} {
  foreach {port name direction} {rst_n clk input scan_in[0] clk input scan_out[0] clk output
      scan_in[16] clk_reg input scan_out[16] clk_reg output} {
    set want [expr {[dict get $expected $name] / 2.0}]
    set way [expr {$direction eq "input" ? "-from" : "-to"}]
    with_output_to_variable text {
      report_checks $way [get_ports $port] -path_delay max -format full -digits 3
    }
    if {![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+(?:[\^v]\s+)?(input|output) external delay$} $text -> found kind]} {
      error "check_sdc: no external delay in the timer's path $way $port of $sdc"
    }
    if {![regexp "\\($direction port clocked by $name\\)" $text]} {
      error "check_sdc: the path $way $port of $sdc is not timed as an $direction on $name"
    }
    if {$kind ne $direction || abs(abs($found) - $want) > 0.01} {
      error [format "check_sdc: the %s delay of %s in %s is %.2f ps, not %.2f ps, half the %s period" \
        $kind $port $sdc [expr {abs($found)}] $want $name]
    }
    puts [format "check_sdc: %s %s delay %.2f ps, half the %s period" $port $direction [expr {abs($found)}] $name]
  }
}
