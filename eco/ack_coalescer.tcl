# ack_coalescer ECO 1: a CNP threshold write of 0 is stored as 0

source eco/common.tcl
eco_start

# Bit 0 of the threshold register takes AO221 of three terms: the held bit, the written
# bit, and a term that sets it when the merged value is 0. Synthesis orders the terms
# freely, so the zero term is the one whose inputs reach written bits above bit 0. Holding
# one of its inputs at 0 leaves the merge of held and written bits that the other bits have.
set flop [eco_inst "u_axi_regs.cnp_threshold\[0\]\$_SDFF_PP0_"]
set term [lindex [lmap t [[pin_net $flop D] getITerms] { expr {[$t isOutputSignal] ? $t : [continue]} }] 0]
set merge [$term getInst]
if {![string match AO221* [[$merge getMaster] getName]]} {
  error "eco: cnp_threshold\[0\] is driven by [$merge getName], not an AO221"
}

# Ports that a net's logic reaches within a number of cells, flip-flops aside
proc cone_ports {net depth} {
  set found {}
  set seen [dict create]
  set front [list $net]
  for {set level 0} {$level <= $depth && [llength $front]} {incr level} {
    set next {}
    foreach net $front {
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] { lappend found [$bterm getName] }
      set driver [lindex [lmap t [$net getITerms] { expr {[$t isOutputSignal] ? $t : [continue]} }] 0]
      if {$driver eq "" || [[[$driver getInst] getMaster] isSequential]} continue
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
      }
    }
    set front $next
  }
  lsort -unique $found
}
set zero_terms {}
foreach {name pins} {A {A1 A2} B {B1 B2} C {C}} {
  set ports {}
  foreach pin $pins { lappend ports {*}[cone_ports [pin_net $merge $pin] 16] }
  if {[lsearch -regexp $ports {^s_axi_wdata\[[1-7]\]$}] >= 0} { lappend zero_terms [lindex $pins 0] }
}
if {[llength $zero_terms] != 1} {
  error "eco: [llength $zero_terms] terms of [$merge getName] reach the written bits above bit 0: $zero_terms"
}
set zero_pin [lindex $zero_terms 0]
puts "eco: the zero term of [$merge getName] is on $zero_pin"

# Take the tie of the nearer register block group
set box [$merge getBBox]
set best ""
foreach group {registers_0 registers_1} {
  set tie [eco_inst spare_${group}_tie]
  set tie_box [$tie getBBox]
  set distance [expr {abs([$tie_box xMin] - [$box xMin]) + abs([$tie_box yMin] - [$box yMin])}]
  if {$best eq "" || $distance < [lindex $best 1]} { set best [list $tie $distance] }
}
set tie [spare [string range [[lindex $best 0] getName] 6 end-4] tie]
eco_connect $merge $zero_pin [pin_net $tie L]

eco_finish
