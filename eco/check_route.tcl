# ECO route check of a spliced layout

source flow/lib/common.tcl
source flow/lib/stages.tcl
set_thread_count $::env(THREADS)
set started [clock seconds]

# Read the views and the spliced layout, which must read without a warning
read_views
set report_base [file rootname $::env(ECO_SPLICED_DEF)]
log_begin $report_base.read.log
read_def $::env(ECO_SPLICED_DEF)
log_end
fail_on_warnings $report_base.read.log "check_route: reading $::env(ECO_SPLICED_DEF)"
puts "check_route: $::env(ECO_SPLICED_DEF) read without warnings"
set block [ord::get_db_block]

# Read the net list
set listed {}
foreach line [split [read_file $::env(ECO_NETS)] \n] {
  set name [string trim [lindex [split $line #] 0]]
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "check_route: listed net $name is not in $::env(ECO_SPLICED_DEF)"
  }
  lappend listed $net
}
puts "check_route: [llength $listed] nets listed"

# Shapes of a net as groups that are connected in themselves: each wire segment, each via
# with its three layers, and each pin with all its shapes. A group is {terminal boxes}, and
# a box is {layer xMin yMin xMax yMax}.
proc net_groups {net} {
  set groups {}
  foreach iterm [$net getITerms] {
    set transform [[$iterm getInst] getTransform]
    set boxes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq "NULL"} continue
        set rect [odb::new_Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        $transform apply $rect
        lappend boxes [list [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
    lappend groups [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $boxes]
  }
  foreach bterm [$net getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend groups [list "PIN/[$bterm getName]" $boxes]
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $groups
  }
  set shape [odb::new_dbShape]
  set shapes [odb::new_dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      set boxes {}
      foreach box [$via getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
          [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
      }
      lappend groups [list "" $boxes]
    } else {
      lappend groups [list "" [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] \
        [$shape xMax] [$shape yMax]]]]
    }
  }
  return $groups
}

proc boxes_touch {first second} {
  foreach a $first {
    lassign $a layer ax0 ay0 ax1 ay1
    foreach b $second {
      lassign $b other bx0 by0 bx1 by1
      if {$layer eq $other && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} {
        return 1
      }
    }
  }
  return 0
}

# Terminals of a net that its metal does not join to the first terminal
proc open_terminals {net} {
  set groups [net_groups $net]
  set count [llength $groups]
  set reached [lrepeat $count 0]
  set start -1
  for {set index 0} {$index < $count} {incr index} {
    if {[lindex $groups $index 0] ne ""} {
      set start $index
      break
    }
  }
  if {$start < 0} {
    return {}
  }
  lset reached $start 1
  set queue [list $start]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    set boxes [lindex $groups $current 1]
    for {set index 0} {$index < $count} {incr index} {
      if {[lindex $reached $index]} continue
      if {[boxes_touch $boxes [lindex $groups $index 1]]} {
        lset reached $index 1
        lappend queue $index
      }
    }
  }
  set open {}
  foreach group $groups flag $reached {
    if {[lindex $group 0] ne "" && !$flag} {
      lappend open [lindex $group 0]
    }
  }
  return $open
}

# Check each listed net for opens
set faults 0
foreach net $listed {
  set terminals [expr {[$net getITermCount] + [$net getBTermCount]}]
  set open [open_terminals $net]
  if {$terminals > 1 && [$net getWire] eq "NULL"} {
    puts "check_route: FAIL [$net getName] has $terminals terminals and no wiring"
    incr faults
  } elseif {[llength $open]} {
    puts "check_route: FAIL [$net getName] leaves [llength $open] of $terminals terminals open: [lrange $open 0 4]"
    incr faults
  } else {
    puts "check_route: [$net getName] joins its $terminals terminals"
  }
}

# Check the antenna rules on the listed nets
set antennas 0
foreach net $listed {
  incr antennas [check_antennas -net [$net getName]]
}
puts "check_route: $antennas antenna violations on the listed nets"

# Check the rules over the whole layout. The check only warns where metal comes inside a
# non-default rule's spacing or where wiring is left open, so a warning in its log fails too.
set log $report_base.drc.log
log_begin $log
set markers [count_drc_markers $report_base.drc.rpt]
log_end
puts "check_route: $markers markers in the whole layout"
set warned [catch {fail_on_warnings $log "rule check"} warning]
if {$warned} {
  puts "check_route: FAIL $warning"
}

puts "check_route: done after [expr {[clock seconds] - $started}] s"
if {$faults || $antennas || $markers || $warned} {
  error "check_route: $faults nets open, $antennas antenna violations, $markers markers,\
    [expr {$warned ? "warnings" : "no warnings"}] from the rule check"
}
puts "check_route: passed"
