# SRAM clocks of the routed slice

source flow/lib/common.tcl
source flow/lib/stages.tcl
source flow/ack_slice/setup.tcl
set stage $::env(SRAM_STAGE)
if {![file readable $::env(BUILD_DIR)/$stage.spef]} { error "sram_clocks: cannot read $::env(BUILD_DIR)/$stage.spef" }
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

# Each SRAM: its gate, clock slew, and arrival against its read-data registers at SS and FF
set rows 0
puts [format "%-32s %-30s %7s %7s %8s %8s %8s %8s" macro gate slew_ff slew_ss offset_ss offset_ff macro_ss readers_ss]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set buffer [[[$inst findITerm clk] getNet] getFirstOutput]
  set gate [[[[$buffer getInst] findITerm A] getNet] getFirstOutput]
  if {$gate eq "NULL" || ![string match ICG* [[[$gate getInst] getMaster] getName]]} {
    error "sram_clocks: $name is not clocked through a gate and a buffer"
  }
  set readers [read_data_registers $inst]
  if {![llength $readers]} { error "sram_clocks: $name has no read-data registers" }
  set pin [string map {\\ ""} $name]/clk
  lassign [rise_slews $pin] slew_ff slew_ss
  set figures {}
  foreach corner {slow fast} {
    set macro [expr {[tcl::mathop::+ {*}[clock_arrival [get_pins $pin] $corner]] / 2}]
    set sum 0.0
    foreach reader $readers {
      set sum [expr {$sum + [tcl::mathop::+ {*}[clock_arrival [get_pins [string map {\\ ""} $reader]/CLK] $corner]] / 2}]
    }
    dict set figures $corner [list $macro [expr {$sum / [llength $readers]}]]
  }
  lassign [dict get $figures slow] macro_ss readers_ss
  lassign [dict get $figures fast] macro_ff readers_ff
  puts [format "%-32s %-30s %7.1f %7.1f %8.1f %8.1f %8.1f %8.1f" [string map {\\ ""} $name] \
    [string map {\\ ""} [[$gate getInst] getName]] $slew_ff $slew_ss [expr {$macro_ss - $readers_ss}] \
    [expr {$macro_ff - $readers_ff}] $macro_ss $readers_ss]
  incr rows
}
if {$rows != 5} { error "sram_clocks: $rows SRAMs, not 5" }
puts "sram_clocks: slews and arrivals in ps, offsets are the macro's clock less the mean of its read-data registers"
