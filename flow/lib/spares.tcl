# Spare cell groups

# Cells of one group, by master and count. There is no MUX2 in the library: the
# AO22 with an inverter serves as the multiplexer. The buffers drive long ECO nets
# and fix hold, since an ECO may neither add nor resize a cell.
set spare_masters {
  INVx1 2 NAND2x1 3 NOR2x1 3 NAND3x1 1 NOR3x1 1 AOI22x1 1 OAI22x1 1 AO22x1 1
  XOR2x1 1 AND2x2 1 OR2x2 1 BUFx2 2 BUFx4 2 SDFHx1 1
}

# Placed standard cells whose name matches a pattern, brackets unescaped
proc unit_cells {block pattern} {
  set cells {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} { lappend cells $inst }
  }
  return $cells
}

proc cell_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Centroids of a unit's cells, cut into equal parts along its longer side
proc unit_centroids {block pattern parts} {
  set points [lmap inst [unit_cells $block $pattern] { cell_centre $inst }]
  if {[llength $points] < $parts} {
    error "spares: [llength $points] cells match $pattern"
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set count [llength $points]
  set centroids {}
  for {set part 0} {$part < $parts} {incr part} {
    set slice [lrange $points [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]]
    set x 0
    set y 0
    foreach point $slice {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    lappend centroids [list [expr {$x / [llength $slice]}] [expr {$y / [llength $slice]}]]
  }
  return $centroids
}

# Create one group at a point: the cells in three rows around it, every
# combinational input and the flip-flop's data on the group's tie cell, the
# flip-flop on the free clock and the scan enable, ready for stitching.
proc add_spare_group {block name point clock_net scan_en_net} {
  global spare_masters
  lassign $point x y
  # Take the nearest rows that run under the point, since rows are cut at macro halos
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > $x || [$box xMax] < $x} continue
    lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}] [$box yMin] [$row getSite]]
  }
  set rows [lsort -integer -index 0 $rows]
  set row_y [lsort -integer [lmap row [lrange $rows 0 2] { lindex $row 1 }]]
  set db [ord::get_db]

  # Create the cells, tie first
  set insts {}
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] ${name}_tie]
  set tie_net [odb::dbNet_create $block ${name}_tie_lo]
  [$tie findITerm L] connect $tie_net
  lappend insts $tie
  foreach {kind count} $spare_masters {
    for {set index 0} {$index < $count} {incr index} {
      set master [$db findMaster ${kind}_ASAP7_75t_R]
      set inst [odb::dbInst_create $block $master ${name}_[string tolower $kind]_$index]
      foreach term [$inst getITerms] {
        if {![$term isInputSignal]} continue
        switch [[$term getMTerm] getName] {
          CLK { $term connect $clock_net }
          SE { $term connect $scan_en_net }
          SI { }
          default { $term connect $tie_net }
        }
      }
      if {[string match SDF* $kind]} {
        [$inst findITerm QN] connect [odb::dbNet_create $block ${name}_scan_qn]
      }
      lappend insts $inst
    }
  }

  # Place them in three rows centred on the point; the legalizer settles them
  set width 0
  foreach inst $insts { incr width [[$inst getMaster] getWidth] }
  set row_width [expr {$width / 3 + 1}]
  set start [expr {$x - $row_width / 2}]
  set row 0
  set cursor $start
  foreach inst $insts {
    $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $inst setLocation $cursor [lindex $row_y $row]
    $inst setPlacementStatus PLACED
    incr cursor [[$inst getMaster] getWidth]
    if {$cursor - $start >= $row_width && $row < 2} {
      incr row
      set cursor $start
    }
  }

  # Keep repair off the combinational spares and their tie
  foreach inst $insts {
    if {![string match SDF* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
  }
  $tie_net setDoNotTouch 1
  return $insts
}

# Move a point that falls on a macro or its halo to the nearest side outside it, with
# room for half a group. The wheel's registers straddle its macro, so their centroid can
# lie on it.
proc outside_macros {block point} {
  lassign $point x y
  set margin [expr {4 * [$block getDefUnits]}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x_min [expr {[$box xMin] - $margin}]
    set x_max [expr {[$box xMax] + $margin}]
    set y_min [expr {[$box yMin] - $margin}]
    set y_max [expr {[$box yMax] + $margin}]
    if {$x <= $x_min || $x >= $x_max || $y <= $y_min || $y >= $y_max} continue
    set moves [lsort -integer -index 0 [list \
      [list [expr {$x - $x_min}] $x_min $y] [list [expr {$x_max - $x}] $x_max $y] \
      [list [expr {$y - $y_min}] $x $y_min] [list [expr {$y_max - $y}] $x $y_max]]]
    lassign [lindex $moves 0] distance x y
    puts "spares: point moved [format %.2f [expr {double($distance) / [$block getDefUnits]}]] um off [$inst getName]"
  }
  return [list $x $y]
}

# Hold every spare cell where legalization put it. Placement improvement would otherwise
# pull the groups apart, because their cells connect to little but their tie and the scan
# chain: at 800 ps it took one slice group from 2.3 to 7.4 um off its point.
proc hold_spare_groups {} {
  set held 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    $inst setPlacementStatus FIRM
    incr held
  }
  if {!$held} { error "spares: no spare cells to hold" }
  puts "spares: $held spare cells held in place"
}

# Create every group of a level. Each unit is {name pattern groups}.
proc add_spare_groups {units clock_net scan_en_net} {
  set block [ord::get_db_block]
  set channel [open $::env(BUILD_DIR)/spare_points.txt w]
  set total 0
  foreach unit $units {
    lassign $unit unit pattern parts
    set index 0
    foreach point [unit_centroids $block $pattern $parts] {
      set point [outside_macros $block $point]
      set name spare_${unit}_$index
      add_spare_group $block $name $point $clock_net $scan_en_net
      puts $channel "$name $unit $point"
      incr index
      incr total
    }
  }
  close $channel
  global_connect
  puts "spares: $total groups created"
}

# Report each group's unit, cells and how far its cells lie from the unit's
# centroid, and fail where one lies further than the limit
proc report_spare_groups {path limit_um} {
  set block [ord::get_db_block]
  set points {}
  set source [open $::env(BUILD_DIR)/spare_points.txt]
  foreach line [split [string trim [read $source]] \n] {
    dict set points [lindex $line 0] [lrange $line 1 end]
  }
  close $source
  set channel [open $path w]
  puts $channel "group unit centroid_x_um centroid_y_um cells furthest_um"
  set worst 0.0
  set far {}
  set cells 0
  set members {}
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_.*_[0-9]+)_} [$inst getName] -> group]} continue
    dict lappend members $group $inst
  }
  foreach group [lsort [dict keys $members]] {
    if {![dict exists $points $group]} {
      error "spares: no centroid recorded for $group"
    }
    lassign [dict get $points $group] unit px py
    set furthest 0.0
    foreach inst [dict get $members $group] {
      lassign [cell_centre $inst] x y
      set distance [expr {hypot($x - $px, $y - $py) / [$block getDbUnitsPerMicron]}]
      set furthest [expr {max($furthest, $distance)}]
    }
    set count [llength [dict get $members $group]]
    incr cells $count
    puts $channel [format "%s %s %.2f %.2f %d %.2f" $group $unit \
      [expr {double($px) / [$block getDbUnitsPerMicron]}] [expr {double($py) / [$block getDbUnitsPerMicron]}] \
      $count $furthest]
    set worst [expr {max($worst, $furthest)}]
    if {$furthest > $limit_um} { lappend far $group }
  }
  close $channel
  puts [format "spares: %d groups, %d cells with their ties, furthest cell %.2f um from its centroid, see %s" \
    [dict size $members] $cells $worst $path]
  if {[llength $far]} {
    error "spares: [llength $far] groups lie further than $limit_um um from their centroid: $far"
  }
}
