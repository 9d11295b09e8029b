# SRAM clocks of the routed slice

source flow/lib/common.tcl
source flow/lib/stages.tcl
source flow/ack_slice/setup.tcl
set stage $::env(SRAM_STAGE)
foreach path [list $::env(BUILD_DIR)/$stage.odb $::env(BUILD_DIR)/$stage.spef] {
  if {![file readable $path]} { error "sram_clocks: cannot read $path" }
}
puts "sram-clocks: timing $::env(BUILD_DIR)/$stage.odb with its extracted wires"
load_corner_stage $stage
read_spef $::env(BUILD_DIR)/$stage.spef
set block [ord::get_db_block]

# Rising slew at the clock pin, fast and slow, from the timer's min:max pair
proc rise_slews {pin} {
  with_output_to_variable text { report_slews [get_pins $pin] }
  if {![regexp {\^ ([0-9.]+):([0-9.]+)} $text -> fast slow]} {
    error "sram_clocks: no rising slew at $pin"
  }
  list $fast $slow
}

# Mean of early and late clock arrival over a list of pins
proc mean_clock {pins corner} {
  set sum 0.0
  foreach pin $pins {
    set times [clock_arrival [get_pins $pin] $corner]
    if {![llength $times]} { error "sram_clocks: no rising clock at $pin" }
    set sum [expr {$sum + [tcl::mathop::+ {*}$times] / 2}]
  }
  expr {$sum / [llength $pins]}
}

# Worst slack of one check at one corner, failing where no path is timed
proc worst {check corner what args} {
  set paths [find_timing_paths -path_delay $check -scene $corner -group_path_count 1 {*}$args]
  if {![llength $paths]} { error "sram_clocks: no [dict get {max setup min hold} $check] path at $corner $what" }
  get_property [lindex $paths 0] slack
}

# Trace each SRAM: its buffer copy and gate, its read-data registers, and the flip-flops that
# launch its inputs
set clocks {}
set slacks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ ""} [$inst getName]]
  puts "sram-clocks: tracing $name"
  set buffer [[[$inst findITerm clk] getNet] getFirstOutput]
  if {$buffer eq "NULL" || ![regexp {^BUF} [[[$buffer getInst] getMaster] getName]]} {
    error "sram_clocks: no buffer drives the clock pin of $name"
  }
  set gate [[[[$buffer getInst] findITerm A] getNet] getFirstOutput]
  if {$gate eq "NULL" || ![string match ICG* [[[$gate getInst] getMaster] getName]]} {
    error "sram_clocks: $name is not clocked through a gate and a buffer"
  }
  set gate_name [string map {\\ ""} [[$gate getInst] getName]]
  set readers [lmap reader [read_data_registers $inst] { string map {\\ ""} $reader/CLK }]
  if {![llength $readers]} { error "sram_clocks: $name has no read-data registers" }
  set inputs [get_pins [list $name/addr_in* $name/wd_in* $name/we_in $name/ce_in]]
  set launchers {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    set cell [get_cells -quiet -of_objects $start]
    if {[llength $cell] && [regexp {^S?DF} [get_property [get_lib_cells -of_objects $cell] name]]} {
      lappend launchers [get_full_name $cell]/CLK
    }
  }
  set launchers [lsort -unique $launchers]
  if {![llength $launchers]} { error "sram_clocks: no flip-flop launches the inputs of $name" }
  set pin $name/clk

  # Leads at SS and FF: the mean clock of the registers less the SRAM's own
  set row [list $name $gate_name {*}[rise_slews $pin]]
  foreach corner {slow fast} {
    set macro [mean_clock [list $pin] $corner]
    lappend row [expr {[mean_clock $readers $corner] - $macro}] [expr {[mean_clock $launchers $corner] - $macro}]
  }
  lappend clocks $row

  # Hold of the inputs at FF, setup at SS of each input group, the gate's enable and read data
  set row [list $name [worst min fast "into $name" -to $inputs]]
  foreach {label pins} [list address "$name/addr_in*" write_data "$name/wd_in*" we_in $name/we_in ce_in $name/ce_in \
      "gate enable" $gate_name/ENA] {
    lappend row [worst max slow "to the $label of $name" -to [get_pins $pins]]
  }
  lappend row [worst max slow "from the read data of $name" -through [get_pins $name/rd_out*]]
  lappend slacks $row
}
if {[llength $clocks] != 5} { error "sram_clocks: [llength $clocks] SRAMs, not 5" }

# Spread of the mean clock arrival over the slice's flip-flops and SRAM clock pins
set spread {}
foreach corner {slow fast} {
  set arrivals {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set times [clock_arrival $pin $corner]
    if {[llength $times]} { lappend arrivals [expr {[tcl::mathop::+ {*}$times] / 2}] }
  }
  if {[llength $arrivals] < 1000} { error "sram_clocks: only [llength $arrivals] clock pins timed at $corner" }
  dict set spread $corner [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
}

# Tables
set farthest 0.0
puts [format "%-32s %-30s %7s %7s %7s %7s %9s %9s %7s" macro gate slew_ff slew_ss lead_ss lead_ff \
  launch_ss launch_ff chosen]
foreach row $clocks {
  lassign $row name gate slew_ff slew_ss lead_ss launch_ss lead_ff launch_ff
  set farthest [expr {max($farthest, abs($lead_ss - $sram_lead))}]
  puts [format "%-32s %-30s %7.1f %7.1f %7.1f %7.1f %9.1f %9.1f %7.1f" $name $gate $slew_ff $slew_ss \
    $lead_ss $lead_ff $launch_ss $launch_ff $sram_lead]
}
puts ""
puts [format "%-32s %7s %8s %8s %8s %8s %8s %8s" macro hold_ff address wdata we_in ce_in enable rdata]
foreach row $slacks {
  puts [format "%-32s %7.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" {*}$row]
}
puts ""
puts "  Times in ps. A lead is the mean clock of the SRAM's read-data registers (lead) or of the"
puts "  flip-flops that launch its inputs (launch) less the SRAM's own clock, and chosen is the lead"
puts "  that the flow aims at, at SS. Slacks are the worst hold of the inputs at FF, the worst setup"
puts "  at SS into each input group and the gate's enable, and out of the read data."
puts [format "sram_clocks: leads at SS within %.1f ps of the chosen lead; clock spread of the slice's flip-flops and SRAMs %.1f ps at SS and %.1f ps at FF" \
  $farthest [dict get $spread slow] [dict get $spread fast]]
