# Scan chain stitching by location

set block [ord::get_db_block]

proc port_bits {block base} {
  set bits {}
  foreach term [$block getBTerms] {
    if {[regexp "^${base}\\\[(\[0-9\]+)\\\]\$" [$term getName] -> index]} {
      lappend bits [list $index $term]
    }
  }
  return [lsort -integer -index 0 $bits]
}

proc port_x {term} {
  set box [$term getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

proc output_net {block inst} {
  set term [$inst findITerm QN]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $term connect $net
  }
  return $net
}

# Remove buffers and tie cells that drove a net now left without loads
proc prune {net} {
  if {[llength [$net getBTerms]]} return
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} return
    if {[$term isOutputSignal]} { set driver [$term getInst] }
  }
  odb::dbNet_destroy $net
  if {$driver eq "" || ![regexp {^(BUF|TIE|INV|CKINV)} [[$driver getMaster] getName]]} return
  set inputs {}
  foreach term [$driver getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} { lappend inputs [$term getNet] }
  }
  odb::dbInst_destroy $driver
  foreach input $inputs { prune $input }
}

# Collect the scan ports and flops
set ins [port_bits $block scan_in]
set outs [port_bits $block scan_out]
set count [llength $ins]
if {!$count || [llength $outs] != $count} {
  error "scan_stitch: $count scan_in bits and [llength $outs] scan_out bits"
}
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {![$inst isPlaced]} {
    error "scan_stitch: [$inst getName] is not placed"
  }
  set box [$inst getBBox]
  set clock_net [[$inst findITerm CLK] getNet]
  set clock [expr {$clock_net eq "NULL" ? "" : [$clock_net getName]}]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $clock]
}

# Keep the flops of one clock gate together along a half stripe, ordered by
# the middle of each gate's group, because a hop between two gates' branches
# carries the variation of both branches into its hold check and took a hold
# buffer on most such hops.
proc by_clock_gate {items decreasing} {
  set groups {}
  foreach item $items { dict lappend groups [lindex $item 3] $item }
  set order {}
  dict for {clock members} $groups {
    set sum 0
    foreach item $members { incr sum [lindex $item 2] }
    lappend order [list $clock [expr {double($sum) / [llength $members]}]]
  }
  set flag [expr {$decreasing ? "-decreasing" : "-increasing"}]
  set chain {}
  foreach group [lsort -real $flag -index 1 $order] {
    lappend chain {*}[lsort -integer $flag -index 2 [dict get $groups [lindex $group 0]]]
  }
  return $chain
}
if {[llength $flops] < $count} {
  error "scan_stitch: [llength $flops] scan flops for $count chains"
}

# Order the chains by the place of their scan_in pins, west to east
set pins {}
foreach bit $ins {
  lassign $bit index term
  lappend pins [list $index [port_x $term]]
}
set pins [lsort -integer -index 1 $pins]

# Cut the flops into vertical stripes of equal count, one chain each, which runs north
# through the west half of its stripe and back south through the east half so that both
# of its ends lie near the south edge
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
set report {}
for {set k 0} {$k < $count} {incr k} {
  set first [expr {$k * $total / $count}]
  set last [expr {($k + 1) * $total / $count - 1}]
  set stripe [lrange $flops $first $last]
  set half [expr {[llength $stripe] / 2}]
  set north [by_clock_gate [lrange $stripe 0 [expr {$half - 1}]] 0]
  set south [by_clock_gate [lrange $stripe $half end] 1]
  set chain [concat $north $south]

  set index [lindex $pins $k 0]
  set in_term [lindex $ins $index 1]
  set out_term [lindex $outs $index 1]

  # Stitch scan_in to the first flop, then each flop to the next
  set net [$in_term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$in_term getName]]
    $in_term connect $net
  }
  foreach item $chain {
    set inst [lindex $item 0]
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect $net
    set net [output_net $block $inst]
  }

  # Move scan_out from its tie to the last flop
  set old [$out_term getNet]
  if {$old ne "NULL"} {
    $out_term disconnect
    prune $old
  }
  $out_term connect $net

  set length [llength $chain]
  lappend report [format "%d %d %s %s %s" $index $length \
    [expr {$length % 2 ? "inverted" : "true"}] \
    [[lindex $chain 0 0] getName] [[lindex $chain end 0] getName]]
}

# Report the chains
set path $::env(BUILD_DIR)/reports/scan_chains.rpt
set channel [open $path w]
puts $channel "chain length polarity first last"
foreach line [lsort -integer -index 0 $report] { puts $channel $line }
close $channel
puts "scan_stitch: $total flops in $count chains, see $path"
