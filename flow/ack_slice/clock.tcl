# ack_slice clock tree and timing repair

source flow/lib/common.tcl
source flow/lib/stages.tcl
source flow/ack_slice/setup.tcl
set_thread_count $::env(THREADS)
load_corner_stage 3_place 0
source $::env(PNR_HOOKS)
estimate_parasitics -placement

# Take the SRAM clock pins and their gates off the tree. The tree builder would give them a
# macro tree of their own, clocked apart from the registers that take their read data. Each
# SRAM has a gate of its own, which cannot drive the macro's clock pin and is hung on the tree
# after it is built.
set block [ord::get_db_block]
set srams {}
set memory_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set term [$inst findITerm clk]
  set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
  set gate ""
  if {$net ne "NULL"} {
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gate [$driver getInst]
      }
    }
  }
  if {$gate eq "" || [llength [$net getITerms]] != 2} {
    error "clock: [$inst getName] is not clocked by a gate of its own"
  }
  set gate_clock [$gate findITerm CLK]
  if {[[$gate_clock getNet] getName] ne "clk"} {
    error "clock: the gate [$gate getName] of [$inst getName] does not take clk"
  }
  $gate_clock disconnect
  $term disconnect
  dict set memory_gates [$inst getName] $gate
  lappend srams $inst
}
puts "clock: took [llength $srams] SRAM clock pins and their gates off the tree"

# Keep the clock gates as synthesis made them. The equivalence check pairs them by cell, and
# a resized or re-thresholded gate left it without an answer.
set clock_gates {}
set register_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  lappend clock_gates [$inst getName]
  if {$inst ni [dict values $memory_gates]} { lappend register_gates [$inst getName] }
}
set_dont_touch [get_cells $clock_gates]
puts "clock: [llength $clock_gates] clock gates kept as they are, [dict size $memory_gates] of them for SRAMs"

# Move each clock gate to the middle of its flip-flops. Placement leaves a gate on the edge of
# their box nearest its enable logic, since the gated net is no shorter inside the box. The tree
# then ran a trunk of about 25 um from each gate, and the rest of the tree was padded to match.
set moved 0.0
foreach name $register_gates {
  set inst [$block findInst $name]
  set sum_x 0.0
  set sum_y 0.0
  set loads 0
  foreach term [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$term isInputSignal]} continue
    set box [[$term getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr loads
  }
  if {!$loads} {
    error "clock: clock gate $name drives no flip-flops"
  }
  set master [$inst getMaster]
  lassign [$inst getLocation] old_x old_y
  set x [expr {round($sum_x / $loads - [$master getWidth] / 2.0)}]
  set y [expr {round($sum_y / $loads - [$master getHeight] / 2.0)}]
  set moved [expr {$moved + abs($x - $old_x) + abs($y - $old_y)}]
  $inst setLocation $x $y
}
detailed_placement
estimate_parasitics -placement
puts [format "clock: clock gates moved to the middle of their flip-flops, %.1f um each on average" \
  [expr {$moved / [llength $register_gates] / [[ord::get_db_tech] getDbUnitsPerMicron]}]]

# Build the tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  {*}$cts_options
report_cts -out_file $::env(BUILD_DIR)/reports/4_cts.tree.rpt

# Hang each SRAM ahead of the registers that take its read data. Find the leaf that clocks most
# of them and climb the tree from that leaf's input, one buffer and then sram_lead_levels more.
# The SRAM's gate takes its clock there and drives the SRAM clock pin through a copy of the leaf
# buffer beside the pin, so gate and copy stand for the buffers climbed and the SRAM leads its
# registers by about that many levels. The leaf must come from clk through buffers alone,
# because a gated leaf would stop the SRAM's clock.
foreach inst $srams {
  set leaves {}
  foreach reader [read_data_registers $inst] {
    set net [[[$block findInst $reader] findITerm CLK] getNet]
    lassign [trace_source $net] kind source inversions
    if {$kind eq "port" && [$source getName] eq "clk" && $inversions == 0} {
      dict incr leaves [$net getName]
    }
  }
  if {![dict size $leaves]} {
    error "clock: no ungated leaf clocks the read data registers of [$inst getName]"
  }
  set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]
  set driver ""
  foreach term [[$block findNet $leaf] getITerms] {
    if {[$term isOutputSignal]} { set driver [$term getInst] }
  }
  set tap [[$driver findITerm A] getNet]
  for {set level 0} {$level <= $sram_lead_levels} {incr level} {
    set above [$tap getFirstOutput]
    if {$above eq "NULL" || ![regexp {^(BUF|HB)} [[[$above getInst] getMaster] getName]]} {
      error "clock: no buffer drives the tree net [$tap getName] above $leaf"
    }
    set tap [[[$above getInst] findITerm A] getNet]
  }

  # Put the buffer copy just outside the halo on the side of the pin, and the gate beside it
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  set box [$inst getBBox]
  set gap [ord::microns_to_dbu [expr {$macro_halo + 0.5}]]
  set gate [dict get $memory_gates [$inst getName]]
  set gate_width [[$gate getMaster] getWidth]
  set buffer_width [[$driver getMaster] getWidth]
  if {$x > ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {[$box xMax] + $gap}]
    set gate_x [expr {$x + $buffer_width}]
  } else {
    set x [expr {[$box xMin] - $gap - $buffer_width}]
    set gate_x [expr {$x - $gate_width}]
  }
  $gate setLocation $gate_x $y
  unset_dont_touch [get_cells [$gate getName]]
  [$gate findITerm CLK] connect $tap
  set_dont_touch [get_cells [$gate getName]]
  $pin connect [[$gate findITerm GCLK] getNet]
  set name [string map {\\ "" [ _ ] _ . _} [$inst getName]]
  insert_buffer -buffer_cell [[$driver getMaster] getName] -load_pins [list [$inst getName]/clk] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clkbuf_$name -net_name clknet_$name
  puts "clock: [$inst getName] gated from [$tap getName], above $leaf, which clocks [dict get $leaves $leaf] of its read data registers"
}
global_connect
detailed_placement

# Time against the built tree
read_tree_constraints
estimate_parasitics -placement

# Hang each bank's register stage gates from one tree net. Data passes between these gates'
# flip-flops every cycle, and where the tree put the gates on different branches, or at
# different depths, those paths lost most of their reconvergence credit and took a hold
# buffer each at FF. Take the net of the bank's earliest gate at SS that no other bank's gates
# hang from. The gated stages are the slice's latest flip-flops, and at 800 ps the net nearest
# the bank's mean took banks 0 and 1 together, eight gates on one leaf, which left bank 0's
# update stage 54 ps after the slice's earliest flip-flops (build F3).
set stage_gates {}
set taken {}
foreach inst [$block getInsts] {
  if {[regexp {^g_bank\[([0-9])\]\.u_pipe\.u_(op|read|update|prev)_cg\.u_icg$} [string map {\\ ""} [$inst getName]] -> bank]} {
    dict lappend stage_gates $bank $inst
  }
}
dict for {bank gates} $stage_gates {
  set arrivals {}
  foreach gate $gates {
    set pin [get_pins [string map {\\ ""} [$gate getName]]/CLK]
    lappend arrivals [tcl::mathop::+ {*}[clock_arrival $pin slow]]
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] / 2.0}]
  set best ""
  foreach gate $gates arrival $arrivals {
    set candidate [[$gate findITerm CLK] getNet]
    if {[$candidate getName] in $taken} continue
    if {$best eq "" || $arrival < [lindex $best 1]} { set best [list $candidate $arrival] }
  }
  if {$best eq ""} { error "clock: every stage gate net of bank $bank carries another bank's gates" }
  set net [lindex $best 0]
  lappend taken [$net getName]
  set moved {}
  foreach gate $gates arrival $arrivals {
    set term [$gate findITerm CLK]
    if {[$term getNet] eq $net} continue
    unset_dont_touch [get_cells [$gate getName]]
    $term disconnect
    $term connect $net
    set_dont_touch [get_cells [$gate getName]]
    lappend moved [format "%s (%.1f ps from the mean)" [$gate getName] [expr {$arrival / 2.0 - $mean}]]
  }
  puts "clock: bank $bank stage gates on [$net getName], moved [llength $moved]: [join $moved {, }]"

  # Give the net the tree's strongest leaf driver. The tree sized it for the gates that it had,
  # and a BUFx4 left with four gates made bank 0's stage flip-flops 25 ps later than the other
  # banks' at 800 ps.
  set driver [[$net getFirstOutput] getInst]
  set master [[$driver getMaster] getName]
  if {[regexp {^BUFx(2|3|4|4f|5|6f|8)_ASAP7_75t_} $master]} {
    replace_cell [$driver getName] BUFx12f_ASAP7_75t_L
    puts "clock: bank $bank stage gate driver [$driver getName] resized from $master to BUFx12f_ASAP7_75t_L"
  }

  # Give each moved gate back the arrival that the tree gave it. The tree balanced each gate
  # against the depth of its own subtree, so a gate moved to the earliest net would clock its
  # flip-flops early by the difference (the previous write-back's single level by 39 ps in
  # build F4). A delay buffer in front of the gate restores it, and the gates still share
  # the net above it.
  estimate_parasitics -placement
  foreach gate $gates arrival $arrivals {
    set name [string map {\\ ""} [$gate getName]]
    set target [expr {$arrival / 2.0}]
    for {set stage 0} {$stage < 2} {incr stage} {
      set now [expr {[tcl::mathop::+ {*}[clock_arrival [get_pins $name/CLK] slow]] / 2.0}]
      if {$target - $now < $stage_gate_delay_min} break
      lassign [$gate getLocation] x y
      set buffer clkdly_[string map {[ _ ] _ . _} $name]_$stage
      unset_dont_touch [get_cells $name]
      insert_buffer -buffer_cell [lindex $stage_gate_delays 0] -load_pins [list $name/CLK] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name $buffer -net_name ${buffer}_net
      set_dont_touch [get_cells $name]
      set buffer [[[[$gate findITerm CLK] getNet] getFirstOutput] getInst]
      set buffer [string map {\\ ""} [$buffer getName]]
      estimate_parasitics -placement
      set best ""
      foreach cell $stage_gate_delays {
        replace_cell $buffer $cell
        set delayed [expr {[tcl::mathop::+ {*}[clock_arrival [get_pins $name/CLK] slow]] / 2.0}]
        if {$best eq "" || abs($delayed - $target) < [lindex $best 1]} {
          set best [list $cell [expr {abs($delayed - $target)}] $delayed]
        }
      }
      replace_cell $buffer [lindex $best 0]
      puts [format "clock: %s delayed by %s from %.1f to %.1f ps at SS, aim %.1f ps" \
        $name [lindex $best 0] $now [lindex $best 2] $target]
    }
  }
}
global_connect
estimate_parasitics -placement

# Order each scan chain again on the built tree, so that its hops between clock branches go
# between branches that share most of their clock path. Ordered by location, such a hop lost
# most of its reconvergence credit and took a hold buffer whatever the direction of its skew.
source scripts/scan_order.tcl
order_scan_chains
estimate_parasitics -placement
report_clock_tree 4_cts.built
puts "clock: before repair, setup [worst_slack -max] ps, hold [worst_slack -min] ps"

# Trim each SRAM's lead at SS by the threshold voltage of its buffer copy, so that hold repair
# pads the SRAM inputs for about the lead that the ECO stage keeps
proc mean_clock {pins corner} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [tcl::mathop::+ {*}[clock_arrival [get_pins $pin] $corner]] / 2}]
  }
  expr {$sum / [llength $pins]}
}
foreach inst $srams {
  set copy [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
  set readers [lmap reader [read_data_registers $inst] { string map {\\ ""} $reader/CLK }]
  set pin [string map {\\ ""} [$inst getName]]/clk
  set start [[$copy getMaster] getName]
  set best $start
  set best_lead ""
  set tried {}
  foreach vt {SL L R} {
    if {![regsub {_ASAP7_75t_(SL|L|R)$} $start "_ASAP7_75t_$vt" twin]} {
      error "clock: the clock buffer [$copy getName] is $start, with no twin"
    }
    replace_cell [$copy getName] $twin
    set lead [expr {[mean_clock $readers slow] - [mean_clock [list $pin] slow]}]
    lappend tried [format "%s %.1f" $vt $lead]
    if {$best_lead eq "" || abs($lead - $sram_lead) < abs($best_lead - $sram_lead)} {
      set best $twin
      set best_lead $lead
    }
  }
  replace_cell [$copy getName] $best
  puts [format "clock: %s leads its read-data registers by %.1f ps at SS with %s (%s)" \
    [$inst getName] $best_lead $best [join $tried ", "]]
}

# Repair setup at SS, then hold at SS and FF
# Repair without SLVT cells, whose leakage set the sign-off's power: repair with them doubled
# the slice's SLVT buffers once the SRAM leads took 35 ps from the address and enable paths,
# and left the power above release 1.2's
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Report and save
estimate_parasitics -placement
global_connect
check_supplies
check_scan 4_cts
report_clock_tree 4_cts
report_stage 4_cts
save_stage 4_cts
