# Top clock taps balanced on extracted wires

# Trunk cell that starts a tap: clk_NAME with the number that insert_buffer appended
proc tap_driver {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^clk_${name}\[0-9\]+\$" [$inst getName]]} { return $inst }
  }
  error "balance: no trunk cell for the $name tap"
}

# Delay cells of a tap, which stand in front of its driver, in order from the root
proc tap_chain {name} {
  set chain {}
  set inst [tap_driver $name]
  while {1} {
    set source [[[$inst findITerm A] getNet] getFirstOutput]
    if {$source eq "NULL" || ![regexp "^clk_${name}_delay\[0-9\]+\$" [[$source getInst] getName]]} break
    set inst [$source getInst]
    set chain [linsert $chain 0 $inst]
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

# Add a delay cell in front of a tap's driver, beside it. Another tap's driver that hangs from
# the chain, such as the divider's on the spine, stays before the new cell.
proc add_delay_cell {name cell} {
  set last [tap_driver $name]
  set loads [list "[$last getName]/A"]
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
    set load_inst [$term getInst]
    set kept [$load_inst isDoNotTouch]
    $load_inst setDoNotTouch 0
    $term disconnect
    $term connect $in_net
    $load_inst setDoNotTouch $kept
  }
  odb::dbNet_destroy $out_net
  if {[$in_net getWire] ne "NULL"} { odb::dbWire_destroy [$in_net getWire] }
}

# Bring each group of top registers, and each slice, onto the slices' flip-flops, and clk_reg's
# registers onto their offset from the spine, one delay cell at a time. The trunk was balanced on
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

  # Delay a slice by whole delay cells only where it is that much earlier than the latest,
  # since the fine balance brings the slices together by their drivers' twins; then bring the
  # top's registers onto the slices' flip-flops as they will be
  set changes {}
  set flops {}
  foreach slice [slice_names] {
    dict set flops $slice [expr {[balance_arrival [list $slice/clk]] + [balance_flops_of $slice]}]
  }
  set latest [tcl::mathfunc::max {*}[dict values $flops]]
  set aim 0.0
  dict for {slice arrival} $flops {
    set count [expr {int(floor(($latest - $arrival) / $step))}]
    dict set changes $slice $count
    set aim [expr {$aim + ($arrival + $count * $step) / [dict size $flops]}]
  }
  puts [format "balance: slices' flip-flops at %.1f ps after the slices' delay cells" $aim]
  dict for {name pins} $groups {
    dict set changes $name [expr {round(($aim + $::clock_group_lag - [balance_arrival $pins]) / $step)}]
  }

  # The divider follows the spine as it will be
  set corners $::clock_balance_corners
  set ::clock_balance_corners $::register_balance_corners
  set spine [expr {[balance_arrival [dict get $groups spine]] + [dict get $changes spine] * $step}]
  set divider [balance_arrival [register_flops]]
  set ::clock_balance_corners $corners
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
  puts [format "balance: the spine at %.1f ps and the divider at %.1f ps as they will be, the divider's tap on %s" \
    $spine $divider $hung]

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
  set divider [balance_arrival [register_flops]]
  lappend text [format "clk_reg %+.1f (%.1f ps after the spine)" [expr {$divider - $aim}] \
    [expr {$divider - [balance_arrival [dict get $groups spine]]}]]
  puts "balance: $when, ps after the slices' flip-flops: [join $text {, }]"
}

# Threshold-voltage twin of a cell's master: the same footprint and pins, so that a swap needs no
# new wires and is timed on the extracted ones at once
proc vt_twin {master vt} {
  if {![regsub {_ASAP7_75t_(SL|L|R)$} $master "_ASAP7_75t_$vt" twin]} {
    error "balance: $master has no threshold-voltage suffix"
  }
  return $twin
}

proc swap_vt {inst vt} {
  set twin [vt_twin [[$inst getMaster] getName] $vt]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell [$inst getName] $twin
  $inst setDoNotTouch $kept
}

proc cell_vt {inst} {
  regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> vt
  return $vt
}

# A slice's flip-flops over the balance corners, from its pin's arrival and its view
proc slice_arrival {slice} {
  expr {[balance_arrival [list $slice/clk]] + [balance_flops_of $slice]}
}

# Fine balance on the routed and extracted taps, by threshold-voltage swaps alone, each timed on
# the extracted wires. A delay cell moves a tap by some 17 to 22 ps, so the taps stood up to
# 10 ps apart after it, and the two slices on each side of the spine up to 10 ps from the other
# two, which left the flat skew at 35.9 ps. Each slice's trunk driver takes the twin (SL, L or
# R) that brings the four slices closest together; each group's and the divider's delay cells
# then go one at a time to a faster or slower twin while that brings the group nearer its aim.
proc fine_balance_taps {lead} {
  set slices [slice_names]
  set options {}
  foreach slice $slices {
    set driver [tap_driver $slice]
    set vt0 [cell_vt $driver]
    set arrivals {}
    foreach vt {SL L R} {
      swap_vt $driver $vt
      dict set arrivals $vt [slice_arrival $slice]
    }
    swap_vt $driver $vt0
    dict set options $slice $arrivals
  }
  # Every choice of twins, the closest together first, then the earliest
  set best {}
  set best_spread 1e9
  set best_latest 1e9
  foreach a {SL L R} {
    foreach b {SL L R} {
      foreach c {SL L R} {
        foreach d {SL L R} {
          set choice [dict create {*}[join [lmap slice $slices vt [list $a $b $c $d] { list $slice $vt }]]]
          set values [lmap slice $slices { dict get $options $slice [dict get $choice $slice] }]
          set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
          set latest [tcl::mathfunc::max {*}$values]
          if {$spread < $best_spread - 0.5 || ($spread < $best_spread + 0.5 && $latest < $best_latest)} {
            set best $choice
            set best_spread $spread
            set best_latest $latest
          }
        }
      }
    }
  }
  dict for {slice vt} $best {
    swap_vt [tap_driver $slice] $vt
    puts [format "balance: %s driver to %s, flip-flops at %.1f ps" $slice $vt [slice_arrival $slice]]
  }
  set aim [balance_flops]
  puts [format "balance: slices' flip-flops %.1f ps apart, at %.1f ps on their mean" $best_spread $aim]

  # Groups, the spine first since the divider hangs from its chain
  set groups [clock_groups]
  foreach name {spine west_south west_north east_south east_north divider} {
    set corners $::clock_balance_corners
    if {$name eq "divider"} {
      set ::clock_balance_corners $::register_balance_corners
      set pins [register_flops]
      set target [expr {[balance_arrival [dict get $groups spine]] - $lead}]
    } else {
      set pins [dict get $groups $name]
      set target [expr {$aim + $::clock_group_lag}]
    }
    set gap [expr {$target - [balance_arrival $pins]}]
    set vt [expr {$gap > 0 ? "R" : "SL"}]
    set swaps 0
    # The last cells of a chain first, so that the divider's hang point on the spine moves last
    foreach inst [lreverse [tap_chain $name]] {
      if {[cell_vt $inst] ne "L"} continue
      swap_vt $inst $vt
      set new_gap [expr {$target - [balance_arrival $pins]}]
      if {abs($new_gap) >= abs($gap)} {
        swap_vt $inst L
        break
      }
      set gap $new_gap
      incr swaps
    }
    puts [format "balance: %s tap, %d delay cells to %s, %+.1f ps from its aim at %s" $name $swaps $vt [expr {-$gap}] \
      [join $::clock_balance_corners " and "]]
    set ::clock_balance_corners $corners
  }
}

# Take a delay cell out of a clock net, handing its loads to its input net
proc drop_clock_cell {inst} {
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  set loads [lmap term [$out_net getITerms] { expr {[$term getInst] ne $inst ? $term : [continue]} }]
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  foreach term $loads {
    set load_inst [$term getInst]
    set kept [$load_inst isDoNotTouch]
    $load_inst setDoNotTouch 0
    $term disconnect
    $term connect $in_net
    $load_inst setDoNotTouch $kept
  }
  odb::dbNet_destroy $out_net
  if {[$in_net getWire] ne "NULL"} { odb::dbWire_destroy [$in_net getWire] }
}

# Put a delay cell in front of the given loads of one net, beside the given cell
proc add_clock_cell {cell name loads beside} {
  set block [ord::get_db_block]
  set kept {}
  foreach load $loads {
    set load_inst [$block findInst [file dirname $load]]
    if {[$load_inst isDoNotTouch]} {
      lappend kept $load_inst
      $load_inst setDoNotTouch 0
    }
  }
  lassign [$beside getLocation] x y
  set inst [insert_buffer -buffer_cell $cell -load_pins $loads \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name ${name}_net]
  foreach load_inst $kept { $load_inst setDoNotTouch 1 }
  set inst [$block findInst [get_full_name $inst]]
  $inst setDoNotTouch 1
  return $inst
}

# Bring each clock gate's flip-flops back onto the free ones of their group on the extracted
# wires by whole delay cells in front of the gate, or in front of a corridor tap's free loads
# where the clock stage put delay cells there. Routing left the gates up to 25 ps from where the
# clock stage had balanced them. The cells are counted from the step that a routed delay cell
# gives, since the timer's estimate for a new cell's wires read about two thirds of it.
proc balance_gates {cell corners step} {
  set block [ord::get_db_block]
  dict for {name group} [gate_groups] {
    lassign $group flops peers
    set gate [$block findInst $name]
    set clock [$gate findITerm CLK]
    set late [gate_lateness $flops $peers $corners]
    set before $late
    set changes 0
    set count [expr {min(3, int(round(abs($late) / $step)))}]
    for {set round 0} {$round < $count} {incr round} {
      set net [$clock getNet]
      set driver [[$net getFirstOutput] getInst]
      set peer_cells [lmap term [$net getITerms] {
        expr {[$term isInputSignal] && [string match peer_delay* [[$term getInst] getName]] ? [$term getInst] : [continue]}
      }]
      set last_peer [lindex $peer_cells 0]
      while {$last_peer ne ""} {
        set next ""
        foreach term [[[$last_peer findITerm Y] getNet] getITerms] {
          if {[$term isInputSignal] && [string match peer_delay* [[$term getInst] getName]]} { set next [$term getInst] }
        }
        if {$next eq ""} break
        set last_peer $next
      }
      if {$late > 0 && [string match gate_delay* [$driver getName]]} {
        drop_clock_cell $driver
      } elseif {$late > 0 && $last_peer ne ""} {
        set loads [lmap term [[[$last_peer findITerm Y] getNet] getITerms] {
          expr {[$term isInputSignal] ? [pin_name $term] : [continue]}
        }]
        add_clock_cell $cell peer_delay $loads $last_peer
      } elseif {$late < 0 && $last_peer ne ""} {
        drop_clock_cell $last_peer
      } elseif {$late < 0} {
        add_clock_cell $cell gate_delay [list [pin_name $clock]] $gate
      } else {
        break
      }
      incr changes
    }
    puts [format "balance: gate %s, %d changes from %.1f ps after its group" $name $changes $before]
  }
}

# Fine balance of the clock gates on the routed and extracted wires, by threshold-voltage swaps
# of the delay cells in front of each gate, which need no new wires. A whole delay cell moved a
# gate's flip-flops by about 20 ps once routed.
proc fine_balance_gates {corners} {
  set block [ord::get_db_block]
  dict for {name group} [gate_groups] {
    lassign $group flops peers
    set gate [$block findInst $name]
    set cells {}
    set net [[$gate findITerm CLK] getNet]
    while {[llength $cells] < 2} {
      set driver [[$net getFirstOutput] getInst]
      if {![string match gate_delay* [$driver getName]]} break
      lappend cells $driver
      set net [[$driver findITerm A] getNet]
    }
    if {![llength $cells]} continue
    set before [gate_lateness $flops $peers $corners]
    set start [lmap cell $cells { cell_vt $cell }]
    set best $start
    set best_late $before
    set choices {{}}
    foreach cell $cells {
      set grown {}
      foreach choice $choices {
        foreach vt {SL L R} { lappend grown [concat $choice $vt] }
      }
      set choices $grown
    }
    foreach choice $choices {
      foreach cell $cells vt $choice { swap_vt $cell $vt }
      set late [gate_lateness $flops $peers $corners]
      if {abs($late) < abs($best_late)} {
        set best $choice
        set best_late $late
      }
    }
    foreach cell $cells vt $best { swap_vt $cell $vt }
    puts [format "balance: gate %s, delay cells %s to %s, its flip-flops %.1f ps after their group, %.1f before" \
      $name [join $start ""] [join $best ""] $best_late $before]
  }
}
