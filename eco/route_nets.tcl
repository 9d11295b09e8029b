# ECO route of listed nets

source flow/lib/common.tcl
source flow/lib/stages.tcl
set_thread_count $::env(THREADS)
set started [clock seconds]

# Read the views and the patched layout
read_views
read_def $::env(ECO_DEF)
set block [ord::get_db_block]
source flow/[$block getName]/setup.tcl
set routed_def $::env(ECO_ROUTED_DEF)
set report_base [file rootname $routed_def]

# Read the net list. Text after '#' gives the reason a net is listed.
set listed [dict create]
foreach line [split [read_file $::env(ECO_NETS)] \n] {
  set name [string trim [lindex [split $line #] 0]]
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route_nets: listed net $name is not in $::env(ECO_DEF)"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    error "route_nets: listed net $name is a special or supply net"
  }
  dict set listed $name $net
}
if {![dict size $listed]} {
  error "route_nets: $::env(ECO_NETS) lists no net"
}
puts "route_nets: [dict size $listed] nets listed"

# Make every other net special, with its wires as special wires, so that both routers leave it
# alone. Wire type FIXED on ordinary wires does not hold them and stalls the detailed router.
# A special wire carries no non-default rule, and new wires then came inside the double spacing
# of clock nets, so nets with a rule stay ordinary and are compared after routing instead.
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
set held 0
set held_boxes 0
set ruled {}
set unwired {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $listed [$net getName]]} continue
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend ruled $net
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
      incr held_boxes
    }
    odb::dbWire_destroy $wire
  } elseif {[$net getITermCount] + [$net getBTermCount] > 1} {
    lappend unwired [$net getName]
  }
  $net setSpecial
  incr held
}
puts "route_nets: held $held nets as special wiring, $held_boxes shapes"
puts "route_nets: [llength $ruled] nets with a non-default rule stay ordinary"
if {[llength $unwired]} {
  puts "route_nets: [llength $unwired] unlisted nets have no wiring and stay open, first: [lrange $unwired 0 4]"
}

# Remove the listed nets' wiring
foreach {name net} $listed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Fingerprints of the held wiring, to compare after routing
proc mix {sum box} {
  expr {($sum * 31 + [$box xMin] + 7 * [$box yMin] + 13 * [$box xMax] + 17 * [$box yMax]) % 1000000007}
}

proc special_fingerprint {block} {
  set count 0
  set sum 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        incr count
        set sum [mix $sum $box]
      }
    }
  }
  return [list $count $sum [llength [$block getInsts]]]
}

proc wire_fingerprint {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shape [odb::new_dbShape]
  set shapes [odb::new_dbWireShapeItr]
  set count 0
  set sum 0
  $shapes begin $wire
  while {[$shapes next $shape]} {
    incr count
    set sum [mix $sum $shape]
  }
  return [list $count $sum]
}

set special_before [special_fingerprint $block]
set ruled_before [lmap net $ruled { wire_fingerprint $net }]

# Route the listed nets with the level's layers and settings
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_layers
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_adjustment
global_route -congestion_report_file $report_base.congestion.rpt -verbose
detailed_route -output_drc $report_base.drc.rpt -droute_end_iter 64 -verbose 1

# Check that the held wiring and the cells stayed
set special_after [special_fingerprint $block]
if {$special_before ne $special_after} {
  error "route_nets: special wiring or cells changed (shapes, checksum, cells: $special_before before,\
    $special_after after)"
}
set moved {}
foreach net $ruled fingerprint $ruled_before {
  if {[wire_fingerprint $net] ne $fingerprint} {
    lappend moved [$net getName]
  }
}
if {[llength $moved]} {
  error "route_nets: the router moved [llength $moved] held nets with a non-default rule: [lrange $moved 0 9]"
}
puts "route_nets: held wiring and cells unchanged"

# Check that every listed net with two terminals or more is wired
set unrouted {}
foreach {name net} $listed {
  if {[$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  error "route_nets: [llength $unrouted] listed nets have no wiring, first: [lrange $unrouted 0 4]"
}

# Count the markers and write the routed layout
set check_report $report_base.check.rpt
set markers [count_drc_markers $check_report]
puts "route_nets: $markers markers after detailed routing"
write_def $routed_def
puts "route_nets: wrote $routed_def after [expr {[clock seconds] - $started}] s"

# Name the unlisted nets in the markers. A held net that still touches a pin taken from it, or
# that blocks every way into a listed net's pin, must be rerouted too.
if {$markers > 0} {
  set more [dict create]
  foreach category [$block getMarkerCategories] {
    if {[$category getName] ne "DRC"} continue
    foreach marker [$category getAllMarkers] {
      set names {}
      foreach source [$marker getSources] {
        if {[string match *dbNet $source]} {
          lappend names [$source getName]
        }
      }
      set box [$marker getBBox]
      set place [format "%s on %s at (%.3f, %.3f)" [[$marker getCategory] getName] \
        [[$marker getTechLayer] getName] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
      foreach name $names {
        if {[dict exists $listed $name] || [dict exists $more $name]} continue
        set others [lsearch -all -inline -not -exact $names $name]
        dict set more $name [expr {[llength $others] ? "$place with [join $others {, }]" : $place}]
      }
    }
  }
  if {[dict size $more]} {
    set channel [open $report_base.more_nets.txt w]
    dict for {name reason} $more {
      puts $channel "$name  # $reason"
    }
    close $channel
    puts "route_nets: [dict size $more] unlisted nets are in the markers. Check each, add it to\
      $::env(ECO_NETS) with its reason and run again:"
    puts -nonewline [read_file $report_base.more_nets.txt]
  }
  error "route_nets: $markers markers left, listed in $check_report"
}
puts "route_nets: passed"
