# Scan chain order by predicted hold

# Gate, or free clock, behind a flop's clock pin
proc scan_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return free }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} { return [$source getName] }
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} { return free }
    set net [[$source findITerm A] getNet]
  }
  return free
}

proc scan_term_xy {term} {
  if {[string match *dbBTerm* $term]} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [$term getAvgXY] found x y
  if {!$found} {
    set box [[$term getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  list $x $y
}

# Follow a scan sink back through buffers and inverters to its source. Returns the source
# {port|pin TERM}, the load on the source's own net that leads to the sink, and the inversions.
proc scan_source {sink} {
  set load $sink
  set net [$sink getNet]
  set inversions 0
  while {$net ne "NULL"} {
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} { return [list port $term $load $inversions] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB|CKINV)} $master]} { return [list pin $driver $load $inversions] }
    if {[regexp {^(CK)?INV} $master]} { incr inversions }
    set load [$inst findITerm A]
    set net [$load getNet]
  }
  list none "" $load $inversions
}

# Chain elements are named by instance for flops, by instance/pin for block scan pins and by
# name for ports
proc scan_node {kind term} {
  if {$kind eq "port"} { return [$term getName] }
  set inst [$term getInst]
  if {[[$inst getMaster] isBlock]} { return "[$inst getName]/[[$term getMTerm] getName]" }
  return [$inst getName]
}

# Trace every chain from scan_in[i] to scan_out[i] as {index segments parity anchors}. A segment
# is a run of flops between two fixed ends, ports or block scan pins:
# {head_net head_xy flops tail_load tail_xy}.
proc trace_scan_chains {} {
  set block [ord::get_db_block]
  set next {}
  set sinks {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match SDF* [$master getName]]} {
      lappend sinks [$inst findITerm SI]
    } elseif {[$master isBlock]} {
      foreach term [$inst getITerms] {
        if {[string match scan_in* [[$term getMTerm] getName]]} { lappend sinks $term }
      }
    }
  }
  foreach term [$block getBTerms] {
    if {[string match scan_out* [$term getName]]} { lappend sinks $term }
  }
  foreach sink $sinks {
    set sink_kind [expr {[string match *dbBTerm* $sink] ? "port" : "pin"}]
    set to [scan_node $sink_kind $sink]
    lassign [scan_source $sink] kind source load inversions
    if {$kind eq "none"} { error "scan_order: $to has no scan source" }
    set from [scan_node $kind $source]
    if {$kind eq "pin" && ![[[$source getInst] getMaster] isBlock] && [[$source getMTerm] getName] ne "QN"} {
      error "scan_order: $to is fed from [$source getInst] pin [[$source getMTerm] getName], not a scan QN"
    }
    if {[dict exists $next $from]} { error "scan_order: $from feeds two scan inputs" }
    dict set next $from [list $to $sink $source $load $inversions]
  }

  set chains {}
  set ports {}
  foreach term [$block getBTerms] {
    if {[regexp {^scan_in\[([0-9]+)\]$} [$term getName] -> index]} { lappend ports [list $index $term] }
  }
  foreach item [lsort -integer -index 0 $ports] {
    lassign $item index port
    set node [$port getName]
    set segments {}
    set flops {}
    set head_net ""
    set head_xy ""
    set inversions 0
    set steps 0
    set anchors [list $node]
    while {1} {
      if {![dict exists $next $node]} { error "scan_order: chain $index stops after $node" }
      lassign [dict get $next $node] to sink source load extra
      incr inversions $extra
      if {[incr steps] > 100000} { error "scan_order: chain $index loops" }
      if {![llength $flops]} {
        set head_net [$sink getNet]
        set head_xy [scan_term_xy $source]
      }
      if {[string match *dbBTerm* $sink] || [[[$sink getInst] getMaster] isBlock]} {
        lappend segments [list $head_net $head_xy $flops $load [scan_term_xy $sink]]
        lappend anchors $to
        set flops {}
        if {[string match *dbBTerm* $sink]} {
          if {$to ne "scan_out\[$index\]"} { error "scan_order: chain $index ends on $to" }
          break
        }
        set node [string map {scan_in scan_out} $to]
        continue
      }
      lappend flops [$sink getInst]
      incr inversions
      set node $to
    }
    lappend chains [list $index $segments [expr {$inversions % 2}] $anchors]
  }
  return $chains
}

# Every order of the numbers 0 to n-1
proc scan_permutations {n} {
  if {$n <= 1} { return [list [list 0]] }
  set result {}
  foreach rest [scan_permutations [expr {$n - 1}]] {
    for {set k 0} {$k < $n} {incr k} {
      lappend result [linsert $rest $k [expr {$n - 1}]]
    }
  }
  return $result
}

# Hold model of a hop at FF. The data delay and the library hold of an unpadded hop were fitted
# on run SO8's routed slice (8,440 hops without a hold buffer, rms 4.2 and 1.3 ps). The router
# pads ends that meet the 10 ps hold margin narrowly too, so a hop is taken to need padding
# below 20 ps of predicted slack, where SO8's padded and unpadded hops part. The order aims at
# 23 ps instead, because that padding goes to the narrowest ends first, and an order that left
# hops just above 20 ps at the clock stage saw a third of them padded after routing. These
# figures hold for the slice only: the top's repair left SO8's hops below 20 ps unpadded.
array set scan_model {
  clock_to_data 39.6
  data_per_um 0.533
  hold 5.8
  hold_per_um -0.120
  uncertainty 10.0
  threshold 20.0
  aim 23.0
}

# Clock pins from the root down to a flop's clock pin, through buffers, inverters and gates
proc scan_clock_path {inst} {
  set path {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {![regexp {^(BUF|HB|INV|CKINV|ICG)} $master]} break
    set path [linsert $path 0 "[string map {\\ ""} [$source getName]]/[[$driver getMTerm] getName]"]
    set net [[$source findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]] getNet]
  }
  return $path
}

# Reconvergence credit at a tree pin at FF: its late less its early arrival, derates included
proc scan_credit {pin} {
  global scan_credits
  if {![info exists scan_credits($pin)]} {
    set arrival [clock_arrival [get_pins $pin] fast]
    if {![llength $arrival]} { error "scan_order: no clock arrival at $pin at fast" }
    set scan_credits($pin) [expr {[lindex $arrival 1] - [lindex $arrival 0]}]
  }
  return $scan_credits($pin)
}

# Predicted hold slack at FF of a hop from one item to another before any padding, and the
# depth of the clock path that the two flops share
proc scan_hop_slack {from to} {
  global scan_model
  if {![info exists scan_model(dbu)]} { set scan_model(dbu) [[ord::get_db_tech] getDbUnitsPerMicron] }
  set dbu $scan_model(dbu)
  lassign $from branch qx qy sx sy fast slow early late path
  lassign $to to_branch x y to_sx to_sy to_fast to_slow to_early to_late to_path
  set length [expr {double(abs($qx - $to_sx) + abs($qy - $to_sy)) / $dbu}]
  set depth 0
  set common ""
  foreach a $path b $to_path {
    if {$a ne $b} break
    set common $a
    incr depth
  }
  set credit [expr {$common eq "" ? 0.0 : [scan_credit $common]}]
  set hold [expr {$scan_model(hold) + $scan_model(hold_per_um) * $length}]
  set need [expr {$hold + $scan_model(uncertainty) - $credit + $to_late - $early}]
  set have [expr {$scan_model(clock_to_data) + $scan_model(data_per_um) * $length}]
  list [expr {$have - $need}] $depth
}

# Cost of the hop from flop p (or the head) to flop n (or the tail): the wire, a penalty when the
# hop's predicted slack falls short of the aim, and a small one for each tree level that the
# two clocks do not share, so that crossings go between branches with the deepest common cell
proc scan_hop_cost {p n} {
  upvar #0 scan_flop flop scan_penalty penalty scan_costs costs
  if {[info exists costs($p,$n)]} { return $costs($p,$n) }
  if {$p eq "head"} {
    lassign $flop(head) x y
    lassign $flop($n) branch qx qy sx sy
    return [set costs($p,$n) [expr {abs($x - $sx) + abs($y - $sy)}]]
  }
  lassign $flop($p) branch qx qy
  if {$n eq "tail"} {
    lassign $flop(tail) x y
    return [set costs($p,$n) [expr {abs($qx - $x) + abs($qy - $y)}]]
  }
  lassign $flop($n) to_branch x y to_sx to_sy
  set cost [expr {abs($qx - $to_sx) + abs($qy - $to_sy)}]
  lassign [scan_hop_slack $flop($p) $flop($n)] slack depth
  if {$slack < $::scan_model(aim)} { set cost [expr {$cost + $penalty(padded)}] }
  if {$branch ne $to_branch || $branch eq "free"} {
    set apart [expr {[llength [lindex $flop($n) 9]] - $depth}]
    set cost [expr {$cost + $penalty(level) * $apart}]
  }
  return [set costs($p,$n) $cost]
}

proc scan_unit_wire {flops} {
  set sum 0
  foreach p [lrange $flops 0 end-1] n [lrange $flops 1 end] {
    set sum [expr {$sum + [scan_hop_cost $p $n]}]
  }
  return $sum
}

# Order one segment. The flops of one gate become one unit in the order the stitch visits them,
# each free flop a unit of its own. Units are then moved, flipped and permuted in windows of
# five to lower the cost of the segment's hops.
proc scan_order_segment {items head tail} {
  global scan_flop scan_costs
  array unset scan_flop
  array unset scan_costs
  set scan_flop(head) $head
  set scan_flop(tail) $tail
  set units {}
  set members {}
  set i 0
  foreach item $items {
    set scan_flop($i) $item
    set branch [lindex $item 0]
    if {$branch eq "free"} {
      lappend units u$i
      dict set members u$i [list $i]
    } else {
      if {![dict exists $members $branch]} { lappend units $branch }
      dict lappend members $branch $i
    }
    incr i
  }
  if {[llength $units] < 2} { return [concat {*}[dict values $members]] }

  set window [expr {min(5, [llength $units])}]
  set permutations [scan_permutations $window]
  for {set pass 0} {$pass < 6} {incr pass} {
    set gained 0

    # Move each unit, either way round, to the place where it costs least
    set count [llength $units]
    for {set k 0} {$k < $count} {incr k} {
      set unit [lindex $units $k]
      set flops [dict get $members $unit]
      set first [lindex $flops 0]
      set last [lindex $flops end]
      set before [expr {$k ? [lindex [dict get $members [lindex $units $k-1]] end] : "head"}]
      set after [expr {$k < $count - 1 ? [lindex [dict get $members [lindex $units $k+1]] 0] : "tail"}]
      set saved [expr {[scan_hop_cost $before $first] + [scan_hop_cost $last $after] - [scan_hop_cost $before $after]}]
      set rest [lreplace $units $k $k]
      set ways [list [list $first $last 0]]
      if {[llength $flops] > 1} {
        set flipped [lreverse $flops]
        lappend ways [list $last $first [expr {[scan_unit_wire $flipped] - [scan_unit_wire $flops]}]]
      }
      set best ""
      set best_gain 0
      for {set place 0} {$place <= $count - 1} {incr place} {
        set left [expr {$place ? [lindex [dict get $members [lindex $rest $place-1]] end] : "head"}]
        set right [expr {$place < $count - 1 ? [lindex [dict get $members [lindex $rest $place]] 0] : "tail"}]
        set base [scan_hop_cost $left $right]
        foreach way $ways {
          lassign $way entry exit extra
          set gain [expr {$saved - ([scan_hop_cost $left $entry] + [scan_hop_cost $exit $right] - $base + $extra)}]
          if {$gain > $best_gain} {
            set best_gain $gain
            set best [list $place [expr {$entry ne $first}]]
          }
        }
      }
      if {$best ne ""} {
        lassign $best place flip
        if {$flip} { dict set members $unit [lreverse $flops] }
        set units [linsert $rest $place $unit]
        incr gained
      }
    }

    # Flip units
    for {set k 0} {$k < $count} {incr k} {
      set unit [lindex $units $k]
      set flops [dict get $members $unit]
      if {[llength $flops] < 2} continue
      set before [expr {$k ? [lindex [dict get $members [lindex $units $k-1]] end] : "head"}]
      set after [expr {$k < $count - 1 ? [lindex [dict get $members [lindex $units $k+1]] 0] : "tail"}]
      set flipped [lreverse $flops]
      set old [expr {[scan_hop_cost $before [lindex $flops 0]] + [scan_unit_wire $flops] + [scan_hop_cost [lindex $flops end] $after]}]
      set new [expr {[scan_hop_cost $before [lindex $flipped 0]] + [scan_unit_wire $flipped] + [scan_hop_cost [lindex $flipped end] $after]}]
      if {$new < $old} {
        dict set members $unit $flipped
        incr gained
      }
    }

    # Permute windows
    for {set start 0} {$start + $window <= $count} {incr start} {
      set slice [lrange $units $start [expr {$start + $window - 1}]]
      set before [expr {$start ? [lindex [dict get $members [lindex $units $start-1]] end] : "head"}]
      set end [expr {$start + $window}]
      set after [expr {$end < $count ? [lindex [dict get $members [lindex $units $end]] 0] : "tail"}]
      set ends {}
      foreach unit $slice {
        set flops [dict get $members $unit]
        lappend ends [list [lindex $flops 0] [lindex $flops end]]
      }
      set best [lsort -integer [lindex $permutations 0]]
      set best_cost ""
      foreach order [concat [list $best] $permutations] {
        set cost 0
        set previous $before
        foreach k $order {
          lassign [lindex $ends $k] first last
          set cost [expr {$cost + [scan_hop_cost $previous $first]}]
          set previous $last
        }
        set cost [expr {$cost + [scan_hop_cost $previous $after]}]
        if {$best_cost eq "" || $cost < $best_cost} {
          set best $order
          set best_cost $cost
        }
      }
      if {$best ne [lsort -integer $best]} {
        set units [lreplace $units $start [expr {$end - 1}] {*}[lmap k $best { lindex $slice $k }]]
        incr gained
      }
    }
    if {!$gained} break
  }
  set order {}
  foreach unit $units { lappend order {*}[dict get $members $unit] }
  return $order
}

# Hops of segments {head tail items} by kind, by direction of mean clock arrival at each corner
# and by predicted need of padding at FF, and the wire
proc scan_hop_figures {segments level} {
  set figures {wire 0}
  foreach segment $segments {
    lassign $segment head tail items
    if {![llength $items]} continue
    lassign $head x y
    lassign [lindex $items 0] branch qx qy sx sy
    dict incr figures wire [expr {abs($x - $sx) + abs($y - $sy)}]
    lassign $tail x y
    lassign [lindex $items end] branch qx qy
    dict incr figures wire [expr {abs($qx - $x) + abs($qy - $y)}]
    foreach from [lrange $items 0 end-1] to [lrange $items 1 end] {
      lassign $from branch qx qy sx sy fast slow
      lassign $to to_branch x y to_sx to_sy to_fast to_slow
      dict incr figures wire [expr {abs($qx - $to_sx) + abs($qy - $to_sy)}]
      if {$branch eq $to_branch} {
        set kind [expr {$branch eq "free" ? "free" : "same_gate"}]
      } elseif {$branch eq "free"} {
        set kind free_to_gate
      } elseif {$to_branch eq "free"} {
        set kind gate_to_free
      } else {
        set kind gate_to_gate
      }
      foreach corner {ff ss} launch [list $fast $slow] capture [list $to_fast $to_slow] {
        set lead [expr {$launch - $capture}]
        set direction [expr {$lead > $level ? "later" : ($lead < -$level ? "earlier" : "level")}]
        dict incr figures $corner,$kind,$direction
      }
      if {[lindex [scan_hop_slack $from $to] 0] < $::scan_model(threshold)} {
        dict incr figures padded,$kind
      }
    }
  }
  return $figures
}

proc scan_figure {figures key} {
  expr {[dict exists $figures $key] ? [dict get $figures $key] : 0}
}

proc scan_print_figures {tag figures} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  puts [format "scan_order: %-6s %-14s %8s %8s %8s   %8s %8s %8s   %8s" $tag kind \
    ff_later ff_level ff_earlier ss_later ss_level ss_earlier padded]
  set padded 0
  foreach kind {same_gate free gate_to_gate free_to_gate gate_to_free} {
    set row {}
    foreach corner {ff ss} {
      foreach direction {later level earlier} { lappend row [scan_figure $figures $corner,$kind,$direction] }
    }
    lappend row [scan_figure $figures padded,$kind]
    incr padded [lindex $row end]
    puts [format "scan_order: %-6s %-14s %8d %8d %8d   %8d %8d %8d   %8d" $tag $kind {*}$row]
  }
  puts [format "scan_order: %-6s %d hops predicted to need hold padding at FF, chain wire %.1f um" \
    $tag $padded [expr {double([dict get $figures wire]) / $dbu}]]
}

# Net on a flop's QN, made where the pin has none
proc scan_output_net {inst} {
  set term [$inst findITerm QN]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $term connect $net
  }
  return $net
}

# Remove a net left without loads, and the buffer, inverter or tie that drove it
proc scan_prune {net} {
  if {[llength [$net getBTerms]]} return
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} return
    if {[$term isOutputSignal]} { set driver [$term getInst] }
  }
  odb::dbNet_destroy $net
  if {$driver eq "" || ![regexp {^(BUF|TIE|INV|HB|CKINV)} [[$driver getMaster] getName]]} return
  set inputs {}
  foreach term [$driver getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} { lappend inputs [$term getNet] }
  }
  odb::dbInst_destroy $driver
  foreach input $inputs { scan_prune $input }
}

# Items of a segment:
# {branch qx qy sx sy mean_ff mean_ss early_ff late_ff clock_path}
proc scan_items {flops} {
  lmap inst $flops {
    set pin [get_pins [string map {\\ ""} [$inst getName]]/CLK]
    set times {}
    foreach corner {fast slow} {
      set arrival [clock_arrival $pin $corner]
      if {![llength $arrival]} { error "scan_order: no clock arrival at [get_full_name $pin] at $corner" }
      lappend times [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2.0}]
      if {$corner eq "fast"} { set window $arrival }
    }
    concat [list [scan_branch $inst]] [scan_term_xy [$inst findITerm QN]] [scan_term_xy [$inst findITerm SI]] \
      $times $window [list [scan_clock_path $inst]]
  }
}

proc scan_segments {chains} {
  global scan_credits
  array unset scan_credits
  set segments {}
  foreach chain $chains {
    foreach segment [lindex $chain 1] {
      lassign $segment head_net head_xy flops tail tail_xy
      lappend segments [list $head_xy $tail_xy [scan_items $flops]]
    }
  }
  return $segments
}

# Shape of the chains that the order must keep: index, ends, parity and the flops of each segment
proc scan_shape {chains} {
  lmap chain $chains {
    lassign $chain index segments parity anchors
    list $index $parity $anchors [lmap segment $segments { lsort [lmap inst [lindex $segment 2] { $inst getName }] }]
  }
}

# Re-link the SI pins of each chain so that as few hops as possible are predicted to need hold
# padding at FF, with the chains' wire at most growth times the stitch's
proc order_scan_chains {{growth 1.10} {level_ps 2.0}} {
  global scan_penalty
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set chains [trace_scan_chains]
  set shape [scan_shape $chains]
  set segments [scan_segments $chains]
  set before [scan_hop_figures $segments $level_ps]
  scan_print_figures before $before
  set budget [expr {[dict get $before wire] * $growth}]

  # Order with a falling penalty until the wire fits
  set orders ""
  foreach weight {200 100 70 50 35 25 20 15 10 5 1 0} {
    set scan_penalty(padded) [expr {$weight * $dbu}]
    set scan_penalty(level) [expr {$weight * $dbu / 100}]
    set trial {}
    set planned {}
    foreach segment $segments {
      lassign $segment head tail items
      set order [scan_order_segment $items $head $tail]
      lappend trial $order
      lappend planned [list $head $tail [lmap k $order { lindex $items $k }]]
    }
    set figures [scan_hop_figures $planned $level_ps]
    set wire [dict get $figures wire]
    set padded [tcl::mathop::+ {*}[lmap kind {same_gate free gate_to_gate free_to_gate gate_to_free} {
      scan_figure $figures padded,$kind }]]
    puts [format "scan_order: penalty %d um per hop short of the aim gives %d hops to pad and %.1f um of chain wire, budget %.1f um" \
      $weight $padded [expr {double($wire) / $dbu}] [expr {double($budget) / $dbu}]]
    if {$wire <= $budget} {
      set orders $trial
      break
    }
  }
  if {$orders eq ""} {
    puts "scan_order: no order fits the wire budget, the stitch's order is kept"
    return
  }

  # Re-link each segment: its head net to the first flop, each QN to the next SI, the last QN to
  # the tail load. QN nets keep their other loads.
  set k 0
  set emptied {}
  foreach chain $chains {
    foreach segment [lindex $chain 1] {
      lassign $segment head_net head_xy flops tail tail_xy
      set order [lindex $orders $k]
      incr k
      if {![llength $flops]} continue
      foreach inst $flops {
        set si [$inst findITerm SI]
        lappend emptied [$si getNet]
        $si disconnect
      }
      lappend emptied [$tail getNet]
      $tail disconnect
      set net $head_net
      foreach index $order {
        set inst [lindex $flops $index]
        [$inst findITerm SI] connect $net
        set net [scan_output_net $inst]
      }
      $tail connect $net
    }
  }

  # Remove what the old links left without loads
  set block [ord::get_db_block]
  set names [lsort -unique [lmap net $emptied { $net getName }]]
  set pruned 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set loads [llength [$net getBTerms]]
    foreach term [$net getITerms] { if {[$term isInputSignal]} { incr loads } }
    if {!$loads} {
      scan_prune $net
      incr pruned
    }
  }

  # Check the chains again and report
  set chains [trace_scan_chains]
  if {[scan_shape $chains] ne $shape} {
    error "scan_order: the re-linked chains differ from the stitch's in length, ends, parity or flops"
  }
  set after [scan_hop_figures [scan_segments $chains] $level_ps]
  scan_print_figures after $after
  puts [format "scan_order: %d chains re-linked, %d nets left without loads removed, wire %.1f%% of the stitch's" \
    [llength $chains] $pruned [expr {100.0 * [dict get $after wire] / [dict get $before wire]}]]
}
