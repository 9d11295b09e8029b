# ack_slice ECO 1: no ECN mark counted while the CNP threshold is 0

source eco/common.tcl
eco_start

# Threshold zero test, made once from cnp_threshold_q. The flip-flops give only
# QN, so zero = NOR3(NAND3(QN0-2), NAND3(QN3-5), NAND2(QN6-7)).
set qn {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend qn [pin_net [eco_inst "cnp_threshold_q\[$bit\]\$_DFF_P_"] QN]
}
set low_nand [spare config_0 nand3x1_0]
set high_nand [spare config_1 nand3x1_0]
set top_nand [spare config_0 nand2x1_0]
set zero_nor [spare config_0 nor3x1_0]
foreach pin {A B C} net [lrange $qn 0 2] { eco_connect $low_nand $pin $net }
foreach pin {A B C} net [lrange $qn 3 5] { eco_connect $high_nand $pin $net }
foreach pin {A B} net [lrange $qn 6 7] { eco_connect $top_nand $pin $net }
foreach pin {A B C} gate [list $low_nand $high_nand $top_nand] {
  eco_connect $zero_nor $pin [eco_output $gate cnp_zero_[string index $pin 0]]
}
set zero [eco_output $zero_nor cnp_zero]

# Drive the test to each half of the slice from a BUFx4 beside its banks, because
# the net to four banks is beyond an x1 gate's slew limit at SS
set half_buffers [dict create]
foreach half {west east} group {bank0_update_0 bank2_update_0} {
  set buffer [spare $group bufx4_0]
  eco_connect $buffer A $zero
  dict set half_buffers $half [eco_output $buffer cnp_zero_$half]
}

# In each bank's update stage the arrival's ECN bit reaches the stage as
# ecn_n = !(descriptor && ecn), from the OR2 behind s2_op[48], and its
# inverter gives the raw bit to the record's ecn flag (ev_q[59]) and to the
# CNP compare. Counting takes ecn_n | zero, the compare takes !(ecn_n | zero),
# and the record's flag keeps the raw bit.
for {set bank 0} {$bank < 4} {incr bank} {
  set half [expr {$bank < 2 ? "west" : "east"}]
  set zero_half [dict get $half_buffers $half]
  set flop [eco_inst "g_bank\[$bank\].u_pipe.s2_op\[48\]\$_DFF_P_"]
  set record_flop [eco_inst "g_bank\[$bank\].u_pipe.ev_q\[59\]\$_DFF_P_"]

  # Find the gates by structure and check it
  set gate [single_load [pin_net $flop QN] OR2*]
  set ecn_n [pin_net $gate Y]
  set inverters [lmap term [input_loads $ecn_n] {
    expr {[string match INV* [[[$term getInst] getMaster] getName]] ? [$term getInst] : [continue]}
  }]
  if {[llength $inverters] != 1} { error "eco: bank $bank ecn_n [$ecn_n getName] feeds [llength $inverters] inverters" }
  set inverter [lindex $inverters 0]
  set ecn [pin_net $inverter Y]
  if {[pin_net $record_flop D] ne $ecn} {
    error "eco: bank $bank record flag ev_q\[59\] is not on [$ecn getName]"
  }

  # Gate the count and the compare
  set group bank${bank}_update_0
  set count_or [spare $group or2x2_0]
  set compare_nor [spare $group nor2x1_0]
  eco_connect $count_or A $ecn_n
  eco_connect $count_or B $zero_half
  eco_connect $compare_nor A $ecn_n
  eco_connect $compare_nor B $zero_half
  set counted_n [eco_output $count_or bank${bank}_ecn_counted_n]
  set counted [eco_output $compare_nor bank${bank}_ecn_counted]
  foreach term [input_loads $ecn_n] {
    if {[$term getInst] ni [list $inverter $count_or $compare_nor]} { eco_connect [$term getInst] [[$term getMTerm] getName] $counted_n }
  }
  foreach term [input_loads $ecn] {
    if {[$term getInst] ne $record_flop} { eco_connect [$term getInst] [[$term getMTerm] getName] $counted }
  }
}

eco_finish
