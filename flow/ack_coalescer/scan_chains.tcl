# Top scan chains

set block [ord::get_db_block]

# Find the spine and the slice row from the slices
set boxes [lsort -real -index 0 [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ack_slice"} continue
  set box [$inst getBBox]
  lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $v }
}]]
set spine_x0 [lindex $boxes 1 2]
set spine_x1 [lindex $boxes 2 0]
set row_y1 [lindex $boxes 0 3]

proc centre {inst} {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops along columns of the given width, moving east or west, up one
# column and down the next
proc snake {flops width heading} {
  set keyed {}
  foreach inst $flops {
    lassign [centre $inst] x y
    set column [expr {int(floor($x / $width))}]
    if {$heading eq "west"} { set column [expr {-$column}] }
    lappend keyed [list $inst $column [expr {$column % 2 ? -$y : $y}]]
  }
  lmap item [lsort -integer -index 1 [lsort -real -index 2 $keyed]] { lindex $item 0 }
}

# Group the flops into units: each free flop alone, and the flops behind one clock gate
# together at the place of the first of them
proc clock_units {order} {
  set members {}
  foreach inst $order {
    dict lappend members [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set units {}
  set placed {}
  foreach inst $order {
    set net [[[$inst findITerm CLK] getNet] getName]
    if {$net in {clk clk_reg}} {
      lappend units [list $inst]
    } elseif {![dict exists $placed $net]} {
      dict set placed $net 1
      lappend units [dict get $members $net]
    }
  }
  return $units
}

proc port_net {name} {
  set term [[ord::get_db_block] findBTerm $name]
  if {$term eq "NULL"} { error "scan_chains: no port $name" }
  return $term
}

# Replace the net of a scan_out port with the chain through the flops
proc stitch {chain first out_name} {
  set out [port_net $out_name]
  set net $first
  foreach inst $chain {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$inst findITerm QN] getNet]
  }
  # Rename the old port net, so that its name does not claim the port any more
  set old [$out getNet]
  $out disconnect
  if {$old ne "NULL"} {
    $old rename "[string map {[ _ ] _} $out_name]head"
  }
  $out connect $net
}

# Remove tie cells left without loads
proc drop_idle_ties {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set net [[lindex [lmap t [$inst getITerms] { expr {[$t isOutputSignal] ? $t : [continue]} }] 0] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    odb::dbInst_destroy $inst
  }
}

# Sort the scan flops by clock
proc scan_flops {clock} {
  set block [ord::get_db_block]
  lmap cell [all_registers -clock $clock -cells] {
    set inst [$block findInst [get_full_name $cell]]
    expr {[string match SDF* [[$inst getMaster] getName]] ? $inst : [continue]}
  }
}
# all_registers -clock clk also returns clk_reg's registers, since clk_reg is clk behind a gate
set reg [scan_flops clk_reg]
set core [lmap inst [scan_flops clk] { expr {$inst in $reg ? [continue] : $inst} }]
set flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} { incr flops }
}
if {[llength $core] + [llength $reg] != $flops} {
  error "scan_chains: $flops scan flops, of which [llength $core] on clk and [llength $reg] on clk_reg"
}

# Chains 0 to 15 pass through the slices in the RTL, and the top's clk flops go
# between the inner slice and scan_out: the west half on chains 0 to 7, the east
# half on 8 to 15. Each chain starts at the inner slice's scan_out pin beside the
# spine, crosses the spine away from that slice, and then runs outwards through
# the north corridor and the south corridor, where its scan_out pin is.
set core [lmap item [lsort -real -index 1 [lmap inst $core { list $inst [lindex [centre $inst] 0] }]] { lindex $item 0 }]
set half [expr {[llength $core] / 2}]
set sides [list west [lrange $core 0 [expr {$half - 1}]] east [lrange $core $half end]]
set report {}
foreach {side flops} $sides {
  set groups {spine {} north {} south {}}
  foreach inst $flops {
    lassign [centre $inst] x y
    if {$x >= $spine_x0 && $x <= $spine_x1} {
      dict lappend groups spine $inst
    } elseif {$y > $row_y1} {
      dict lappend groups north $inst
    } else {
      dict lappend groups south $inst
    }
  }
  set inward [expr {$side eq "west" ? "east" : "west"}]
  set order [snake [dict get $groups spine] 4.0 $inward]
  foreach group {north south} {
    lappend order {*}[snake [dict get $groups $group] 4.0 $side]
  }

  # Deal the flops out to the shortest chain, so that every chain runs the whole way out. The
  # flops behind one clock gate go to one chain together, since each scan hop between a gated
  # and a free clock costs hold buffers.
  set first [expr {$side eq "west" ? 0 : 8}]
  set chains [lrepeat 8 {}]
  foreach unit [clock_units $order] {
    set shortest 0
    for {set k 1} {$k < 8} {incr k} {
      if {[llength [lindex $chains $k]] < [llength [lindex $chains $shortest]]} { set shortest $k }
    }
    lset chains $shortest [concat [lindex $chains $shortest] $unit]
  }
  for {set k 0} {$k < 8} {incr k} {
    set index [expr {$first + $k}]
    set chain [lindex $chains $k]
    set out "scan_out\[$index\]"
    set from [[port_net $out] getNet]
    stitch $chain $from $out
    lappend report [list $index [llength $chain]]
  }
}

# Chain 16 runs from the west edge through the register domain and back
set order [concat {*}[clock_units [snake $reg 4.0 east]]]
set in [port_net "scan_in\[$reg_chain\]"]
if {[$in getNet] eq "NULL"} {
  $in connect [odb::dbNet_create $block "scan_in\[$reg_chain\]"]
}
stitch $order [$in getNet] "scan_out\[$reg_chain\]"
lappend report [list $reg_chain [llength $order]]
drop_idle_ties

# Report the chains; every scan flop inverts, since it has only QN
set path $::env(BUILD_DIR)/reports/scan_chains.rpt
set channel [open $path w]
puts $channel "chain top_flops top_polarity"
foreach line [lsort -integer -index 0 $report] {
  lassign $line index length
  puts $channel [format "%d %d %s" $index $length [expr {$length % 2 ? "inverted" : "true"}]]
}
close $channel
puts "scan_chains: [llength $core] clk flops in chains 0 to 15, [llength $reg] clk_reg flops in chain $reg_chain, see $path"
