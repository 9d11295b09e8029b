# Hand-off timing of one level

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "level_timing: no $name in the environment"
  }
  return $::env($name)
}
proc readable {path} {
  if {![file readable $path]} {
    error "level_timing: cannot read $path"
  }
  return $path
}
set level [setting LEVEL]
set corner [setting TIMING_CORNER]
set period [setting GRADE_PERIOD_PS]
set netlist [readable [setting LEVEL_NETLIST]]
set spef [readable [setting LEVEL_SPEF]]
set sdc [readable [setting LEVEL_SDC]]
set results [setting TIMING_ROWS]
set details [setting TIMING_PATHS]
set_thread_count [setting THREADS]

set rows {}
set failures 0
proc row {check value target ok} {
  global rows failures corner
  if {!$ok} { incr failures }
  lappend rows [list $check func $corner $value $target [expr {$ok ? "PASS" : "FAIL"}]]
}

# Read the kit at this corner. The macro views come from make: the slice's SRAMs have a typical
# view only, which the written SDC derates, and the top takes the slice view of this corner.
foreach lib [setting LIBS] {
  read_liberty [readable [string map [list _SS_ _${corner}_] $lib]]
}
foreach lib [setting MACRO_LIBS] {
  read_liberty [readable $lib]
}

# Link the hand-off netlist
read_verilog $netlist
link_design $level

# Read the written constraints, then the parasitics, which also give the port loads their wires
read_sdc $sdc
read_spef $spef

# Clock periods as the timer holds them
set clk [expr {[get_property [get_clocks clk] period] * 1.0}]
row clk_period_ps [format %.1f $clk] $period [expr {abs($clk - $period) < 0.01}]

# Every loaded net needs parasitics. Tie cells, spare cells and unused input ports drive none.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  error "level_timing: no annotation summary from report_parasitic_annotation"
}
set missing {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} { set pin [get_ports -quiet $name] }
  if {![llength $pin]} {
    error "level_timing: report_parasitic_annotation names $name, which is neither pin nor port"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {"" NULL}} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength [get_ports -quiet -of_objects $net]] && [get_property $pin direction] ne "input"} {
    lappend loads port
  }
  if {![llength $loads]} continue
  set cell [get_cells -quiet -of_objects $pin]
  if {[llength $cell] && [string match TIE* [get_property [get_lib_cells -of_objects $cell] name]]} continue
  lappend missing $name
}
row unannotated_nets [llength $missing] 0 [expr {![llength $missing]}]
if {[llength $missing]} { puts "level_timing: loaded nets without parasitics: [lrange $missing 0 9]" }

# Worst setup and hold, from a path that the timer found
file mkdir [file dirname $details]
set channel [open $details w]
puts $channel "Hand-off timing of $level, corner $corner, [file tail $sdc] and [file tail $spef]"
close $channel
foreach check {max min} {
  set name [dict get {max setup min hold} $check]
  set paths [find_timing_paths -path_delay $check -sort_by_slack -group_path_count 1]
  if {![llength $paths]} {
    error "level_timing: no $name path in $level at $corner"
  }
  set path [lindex $paths 0]
  set slack [expr {[get_property $path slack] * 1.0}]
  row ${name}_wns_ps [format %.1f $slack] ">= 0" [expr {$slack >= 0}]
  row ${name}_worst_end [get_full_name [get_property $path endpoint]] "-" 1
  report_checks -path_delay $check -format full_clock_expanded -fields {slew capacitance fanout} >> $details
}

# Print and keep the rows
file mkdir [file dirname $results]
set channel [open $results w]
puts [format "%-20s %-5s %-6s %-40s %-8s %s" check mode corner value target result]
foreach item $rows {
  puts [format "%-20s %-5s %-6s %-40s %-8s %s" {*}$item]
  puts $channel [join $item |]
}
close $channel
puts "level_timing: $level at $corner with [file tail $sdc]: $failures of [llength $rows] rows failed"
if {$failures} { exit 1 }
