# Top clock taps balanced on extracted wires

# Trunk cell that starts a tap: clk_NAME with the number that insert_buffer appended
proc tap_driver {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^clk_${name}\[0-9\]+\$" [$inst getName]]} { return $inst }
  }
  error "balance: no trunk cell for the $name tap"
}

# Delay cells of a tap in order from its driver
proc tap_chain {name} {
  set chain {}
  set inst [tap_driver $name]
  while {1} {
    set next ""
    foreach term [[[$inst findITerm Y] getNet] getITerms] {
      if {![$term isInputSignal]} continue
      if {[regexp "^clk_${name}_delay\[0-9\]+\$" [[$term getInst] getName]]} { set next [$term getInst] }
    }
    if {$next eq ""} break
    lappend chain $next
    set inst $next
  }
  return $chain
}

# Mean arrival at the input and output of a cell, over the balance corners
proc cell_delay {inst} {
  set delay 0.0
  foreach corner $::clock_balance_corners {
    set name [$inst getName]
    set delay [expr {$delay + [mean_arrival [list $name/Y] $corner] - [mean_arrival [list $name/A] $corner]}]
  }
  expr {$delay / [llength $::clock_balance_corners]}
}

# Mean arrival of a set of pins over the balance corners
proc balance_arrival {pins} {
  set sum 0.0
  foreach corner $::clock_balance_corners {
    set sum [expr {$sum + [mean_arrival $pins $corner]}]
  }
  expr {$sum / [llength $::clock_balance_corners]}
}

# Slices' flip-flops over the balance corners
proc balance_flops {} {
  set sum 0.0
  foreach corner $::clock_balance_corners {
    set sum [expr {$sum + [slice_flops $corner]}]
  }
  expr {$sum / [llength $::clock_balance_corners]}
}

# Add a delay cell after the last cell of a tap, beside it. A slice's tap driver drives the long
# wire to the slice's clock pin, so that its delay cell goes before the driver instead: a small
# delay cell on that wire made the slice's clock slew, and its flip-flops, 16 ps later again.
proc add_delay_cell {name cell} {
  if {[string match u_slice* $name]} {
    set last [tap_driver $name]
    set loads [list "[$last getName]/A"]
  } else {
    set chain [tap_chain $name]
    set last [expr {[llength $chain] ? [lindex $chain end] : [tap_driver $name]}]
    set net [[$last findITerm Y] getNet]
    set loads {}
    # Another tap's driver that hangs here, such as the divider's on the spine, stays before
    # the new cell
    foreach term [$net getITerms] {
      if {![$term isInputSignal] || [regexp {^clk_[a-z_]+[0-9]+$} [[$term getInst] getName]]} continue
      lappend loads "[[$term getInst] getName]/[[$term getMTerm] getName]"
    }
  }
  # The trunk is kept from repair, and the buffer goes in only before loads that may change
  set kept {}
  foreach load $loads {
    set load_inst [[ord::get_db_block] findInst [file dirname $load]]
    if {[$load_inst isDoNotTouch]} {
      lappend kept $load_inst
      $load_inst setDoNotTouch 0
    }
  }
  lassign [$last getLocation] x y
  insert_buffer -buffer_cell $cell -load_pins $loads \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clk_${name}_delay -net_name clk_${name}_delay_net
  foreach load_inst $kept { $load_inst setDoNotTouch 1 }
  set first [[ord::get_db_block] findInst [file dirname [lindex $loads 0]]]
  set first_pin [$first findITerm [file tail [lindex $loads 0]]]
  foreach term [[$first_pin getNet] getITerms] {
    if {[$term isOutputSignal]} { [$term getInst] setDoNotTouch 1 }
  }
}

# Take the last delay cell out of a tap and hand its loads to its input net
proc remove_delay_cell {name} {
  set chain [tap_chain $name]
  if {![llength $chain]} { error "balance: the $name tap has no delay cell to remove" }
  set inst [lindex $chain end]
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  set loads {}
  foreach term [$out_net getITerms] {
    if {[$term getInst] ne $inst} { lappend loads $term }
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  foreach term $loads {
    $term disconnect
    $term connect $in_net
  }
  odb::dbNet_destroy $out_net
  if {[$in_net getWire] ne "NULL"} { odb::dbWire_destroy [$in_net getWire] }
}

# Bring each group of top registers, and each slice, onto the slices' flip-flops, and the
# divider onto its lead on the spine, one delay cell at a time. The trunk was balanced on
# global routes, and after detailed routing some taps and both east slices arrived 13 to 38 ps
# early at SS. Changes are counted from the measured delay of the chains' cells; the
# incremental route then lays them out.
proc balance_taps {delay_cell lead} {
  set groups [clock_groups]
  set aim [balance_flops]
  set step 0.0
  set cells 0
  foreach inst [tap_chain spine] {
    set step [expr {$step + [cell_delay $inst]}]
    incr cells
  }
  set step [expr {$step / max($cells, 1)}]
  puts [format "balance: slices' flip-flops at %.1f ps, a delay cell %.1f ps" $aim $step]

  # Delay the early slices towards the latest, then bring the top's registers onto the
  # slices' flip-flops as they will be
  set changes {}
  set flops {}
  foreach slice [slice_names] {
    dict set flops $slice [expr {[balance_arrival [list $slice/clk]] + [balance_flops_of $slice]}]
  }
  set latest [tcl::mathfunc::max {*}[dict values $flops]]
  set aim 0.0
  dict for {slice arrival} $flops {
    set count [expr {round(($latest - $arrival) / $step)}]
    dict set changes $slice $count
    set aim [expr {$aim + ($arrival + $count * $step) / [dict size $flops]}]
  }
  puts [format "balance: slices' flip-flops at %.1f ps after the slices' delay cells" $aim]
  dict for {name pins} $groups {
    dict set changes $name [expr {round(($aim - [balance_arrival $pins]) / $step)}]
  }

  # The divider follows the spine as it will be
  set spine [expr {[balance_arrival [dict get $groups spine]] + [dict get $changes spine] * $step}]
  set divider [balance_arrival [list u_clk_div.phase_q\$_DFF_P_/CLK]]
  set hung [[[[tap_driver divider] findITerm A] getNet] getName]
  set spine_chain [tap_chain spine]
  for {set i 0} {$i < -[dict get $changes spine]} {incr i} {
    set removed [lindex $spine_chain end-$i]
    if {[[[$removed findITerm Y] getNet] getName] eq $hung} {
      set divider [expr {$divider - $step}]
      set hung [[[$removed findITerm A] getNet] getName]
    }
  }
  dict set changes divider [expr {round(($spine - $lead - $divider) / $step)}]

  # Apply the changes
  dict for {name count} $changes {
    for {set i 0} {$i < $count} {incr i} { add_delay_cell $name $delay_cell }
    for {set i 0} {$i < -$count} {incr i} { remove_delay_cell $name }
    puts "balance: $name tap, [format %+d $count] delay cells"
  }
}

# A slice's flip-flops behind its clock pin, from its view, over the balance corners
proc balance_flops_of {slice} {
  set sum 0.0
  set pin [get_pins $slice/clk]
  foreach corner $::clock_balance_corners {
    set sum [expr {$sum + [slice_insertion $corner [get_property $pin slew_max]]}]
  }
  expr {$sum / [llength $::clock_balance_corners]}
}

# Report each group's offset from the slices' flip-flops
proc report_taps {when} {
  set aim [balance_flops]
  set groups [clock_groups]
  set text {}
  dict for {name pins} $groups {
    lappend text [format "%s %+.1f" $name [expr {[balance_arrival $pins] - $aim}]]
  }
  foreach slice [slice_names] {
    lappend text [format "%s %+.1f" $slice \
      [expr {[balance_arrival [list $slice/clk]] + [balance_flops_of $slice] - $aim}]]
  }
  puts "balance: $when, ps after the slices' flip-flops: [join $text {, }]"
}
