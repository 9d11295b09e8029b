# Cell count by class

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default ne ""} { return $default }
  error "cell_classes: no $name in the environment"
}
set database [setting CELL_DB]
set netlist [setting CELL_NETLIST]
set rows_file [setting CELL_ROWS]
foreach path [list $database $netlist] {
  if {![file readable $path]} { error "cell_classes: cannot read $path" }
}

set classes {synthesized scan_added scan_enable clock repair hold spare other macros taps fill}
set labels {
  synthesized "Synthesized logic" scan_added "Added by scan insertion" scan_enable "Scan-enable tree"
  clock "Clock tree" repair "Timing repair buffers" hold "Hold buffers" spare "Spare cells and their ties" other "Other"
  macros "Macros" taps "Taps" fill "Fill"
}
set hold_ends {si d sram slice other}
set hold_labels {
  si "Hold buffers to a scan input (SI)" d "Hold buffers to a data input (D)" sram "Hold buffers to an SRAM pin"
  slice "Hold buffers to a slice pin" other "Hold buffers to other pins"
}

# Name patterns of the cells that the clock tree and the repairs insert
set clock_names {clkbuf* clk_*}
set repair_names {rebuffer* split* input* output* remap* load_slew* max_length* wire*}

# Read the synthesized instance names
set synthesized {}
set channel [open $netlist]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> cell name]} {
    if {$cell eq "module"} continue
    dict set synthesized [string trimleft $name \\] $cell
  }
}
close $channel
if {![dict size $synthesized]} { error "cell_classes: no instances in $netlist" }
puts "cell_classes: [dict size $synthesized] instances in $netlist"

read_db $database
set block [ord::get_db_block]
set level [$block getName]
set instances {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { error "cell_classes: [$inst getName] is not placed in $database" }
  dict set instances [string map {\\ ""} [$inst getName]] $inst
}
puts "cell_classes: [dict size $instances] placed instances of $level in $database"

# The netlist must be this database's: nearly all its names placed, as the same kind of cell
proc family {cell} {
  if {[regexp {^(DFF|SDF)([HL])} $cell -> kind edge]} { return FF$edge }
  if {[regexp {^(.+?)x[0-9p]} $cell -> base]} { return $base }
  return $cell
}
set found 0
set recast {}
dict for {name cell} $synthesized {
  if {![dict exists $instances $name]} continue
  incr found
  set master [[[dict get $instances $name] getMaster] getName]
  if {[family $cell] ne [family $master]} { lappend recast "$name ($cell, placed as $master)" }
}
set missing [expr {[dict size $synthesized] - $found}]
puts "cell_classes: $found synthesized names placed, $missing gone, [llength $recast] as another kind of cell"
if {$missing > 0.05 * [dict size $synthesized]} {
  error "cell_classes: $missing of [dict size $synthesized] instances of $netlist are not in $database, so the netlist does not belong to it"
}
if {[llength $recast] > 0.01 * $found} {
  error "cell_classes: [llength $recast] instances of $netlist are another kind of cell in $database, first: [lrange $recast 0 2]"
}

# Trace the scan-enable tree through buffers and inverters from the port. The trace, not the
# name, decides, so a hold or repair buffer inside the tree counts as tree.
set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL" || [$scan_port getNet] eq "NULL"} { error "cell_classes: no scan_en net in $database" }
set scan_tree {}
set nets [list [$scan_port getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} continue
    set name [string map {\\ ""} [$inst getName]]
    if {[dict exists $scan_tree $name]} continue
    dict set scan_tree $name 1
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
    }
  }
}

# Follow a hold buffer's chain through further hold buffers to the pins at its end
proc chain_ends {inst {seen {}}} {
  set ends {}
  foreach out [$inst getITerms] {
    if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
    set net [$out getNet]
    if {[llength [$net getBTerms]]} { lappend ends other }
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set load [$term getInst]
      set master [$load getMaster]
      set pin [[$term getMTerm] getName]
      if {[string match hold* [$load getName]] && [$load getName] ni $seen} {
        lappend seen [$load getName]
        lappend ends {*}[chain_ends $load $seen]
      } elseif {[$master isBlock]} {
        lappend ends [expr {[string match fakeram* [$master getName]] ? "sram" : "slice"}]
      } elseif {[string match SDF* [$master getName]] && $pin eq "SI"} {
        lappend ends si
      } elseif {[$master isSequential] && $pin eq "D"} {
        lappend ends d
      } else {
        lappend ends other
      }
    }
  }
  return [lsort -unique $ends]
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# Classify every placed instance
foreach class $classes { set count($class) 0; set area($class) 0.0 }
foreach end $hold_ends { set hold_count($end) 0; set hold_area($end) 0.0 }
set swapped 0
set prefixes {}
dict for {name inst} $instances {
  set master [$inst getMaster]
  set cell [$master getName]
  set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set class macros
  } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $cell]} {
    set class taps
  } elseif {[$master getType] eq "CORE_SPACER" || [matches $cell {FILLER* DECAP*}]} {
    set class fill
  } elseif {[string match spare_* $name]} {
    set class spare
  } elseif {[dict exists $synthesized $name]} {
    set class synthesized
    if {[string match SDF* $cell] && ![string match SDF* [dict get $synthesized $name]]} { incr swapped }
  } elseif {[dict exists $scan_tree $name]} {
    set class scan_enable
  } elseif {[string match SDF* $cell]} {
    set class scan_added
  } elseif {[matches $name $clock_names] || [string match ICG* $cell]} {
    set class clock
  } elseif {[string match hold* $name]} {
    set class hold
    set ends [chain_ends $inst]
    set end [expr {[llength $ends] == 1 ? [lindex $ends 0] : "other"}]
    incr hold_count($end)
    set hold_area($end) [expr {$hold_area($end) + $size}]
  } elseif {[matches $name $repair_names]} {
    set class repair
  } else {
    set class other
    regexp {^[A-Za-z]+(_[A-Za-z]+)*} $name prefix
    dict incr prefixes "$prefix ([regsub {_ASAP7.*} $cell {}])"
  }
  incr count($class)
  set area($class) [expr {$area($class) + $size}]
}

# The classes must add up to every placed instance
set total 0
set total_area 0.0
foreach class $classes {
  incr total $count($class)
  set total_area [expr {$total_area + $area($class)}]
}
if {$total != [dict size $instances]} {
  error "cell_classes: the classes hold $total cells of [dict size $instances]"
}
set hold_total 0
foreach end $hold_ends { incr hold_total $hold_count($end) }
if {$hold_total != $count(hold)} {
  error "cell_classes: the hold chain ends hold $hold_total of $count(hold) hold buffers"
}

# Write this level's rows
set channel [open $rows_file w]
puts $channel [list level $level [dict size $synthesized]]
foreach class $classes { puts $channel [list class $class $count($class) $area($class)] }
foreach end $hold_ends { puts $channel [list hold $end $hold_count($end) $hold_area($end)] }
puts $channel [list swapped $swapped]
dict for {prefix number} $prefixes { puts $channel [list prefix $prefix $number] }
close $channel

# Print a table: $tables is a list of {title rows}, each row {class count area}
proc print_table {title table} {
  puts ""
  puts $title
  puts [format "  %-34s %9s %12s" class cells area_um2]
  foreach row $table {
    lassign $row label number size
    puts [format "  %-34s %9d %12.1f" $label $number $size]
  }
}
proc table_rows {counts areas holds hold_areas} {
  global classes labels hold_ends hold_labels
  set rows {}
  set total 0
  set total_area 0.0
  foreach class $classes {
    lappend rows [list [dict get $labels $class] [dict get $counts $class] [dict get $areas $class]]
    if {$class eq "hold"} {
      foreach end $hold_ends {
        lappend rows [list "  [dict get $hold_labels $end]" [dict get $holds $end] [dict get $hold_areas $end]]
      }
    }
    incr total [dict get $counts $class]
    set total_area [expr {$total_area + [dict get $areas $class]}]
  }
  lappend rows [list "Total placed" $total $total_area]
  lappend rows [list "Synthesized logic and scan" \
    [expr {[dict get $counts synthesized] + [dict get $counts scan_added]}] \
    [expr {[dict get $areas synthesized] + [dict get $areas scan_added]}]]
  return $rows
}

set counts {}
set areas {}
set holds {}
set hold_areas {}
foreach class $classes { dict set counts $class $count($class); dict set areas $class $area($class) }
foreach end $hold_ends { dict set holds $end $hold_count($end); dict set hold_areas $end $hold_area($end) }
set level_rows [table_rows $counts $areas $holds $hold_areas]
print_table "cell_classes: $level, $database" $level_rows
puts "  of the synthesized logic, $swapped flip-flops swapped for scan flip-flops"
if {[dict size $prefixes]} {
  puts "  other, by name prefix: [join [lmap {prefix number} $prefixes { expr {"$prefix $number"} }] {, }]"
}

# With the partitions' rows, add their copies for the whole design and write the document table
if {[setting CELL_PARTS none] eq "none"} {
  puts "cell_classes: $level done, rows in $rows_file"
} else {
  set design_counts $counts
  set design_areas $areas
  set design_holds $holds
  set design_hold_areas $hold_areas
  set columns [list $level $level_rows]
  set parts {}
  set synthesized_total [dict size $synthesized]
  foreach part [setting CELL_PARTS] {
    set part_level ""
    set part_counts {}
    set part_areas {}
    set part_holds {}
    set part_hold_areas {}
    set channel [open $part]
    while {[gets $channel line] >= 0} {
      switch [lindex $line 0] {
        level { lassign $line - part_level part_synthesized }
        class { dict set part_counts [lindex $line 1] [lindex $line 2]; dict set part_areas [lindex $line 1] [lindex $line 3] }
        hold { dict set part_holds [lindex $line 1] [lindex $line 2]; dict set part_hold_areas [lindex $line 1] [lindex $line 3] }
      }
    }
    close $channel
    if {$part_level eq "" || [dict size $part_counts] != [llength $classes]} {
      error "cell_classes: $part holds no complete rows"
    }
    set copies 0
    set copy_area 0.0
    dict for {name inst} $instances {
      if {[[$inst getMaster] getName] eq $part_level} {
        incr copies
        set copy_area [expr {$copy_area + [ord::dbu_to_microns [[$inst getMaster] getWidth]] * [ord::dbu_to_microns [[$inst getMaster] getHeight]]}]
      }
    }
    if {!$copies} { error "cell_classes: $level places no $part_level" }

    # Each copy takes the place of one macro
    dict incr design_counts macros -$copies
    dict set design_areas macros [expr {[dict get $design_areas macros] - $copy_area}]
    foreach class $classes {
      dict incr design_counts $class [expr {$copies * [dict get $part_counts $class]}]
      dict set design_areas $class [expr {[dict get $design_areas $class] + $copies * [dict get $part_areas $class]}]
    }
    foreach end $hold_ends {
      dict incr design_holds $end [expr {$copies * [dict get $part_holds $end]}]
      dict set design_hold_areas $end [expr {[dict get $design_hold_areas $end] + $copies * [dict get $part_hold_areas $end]}]
    }
    incr synthesized_total [expr {$copies * $part_synthesized - $copies}]
    set columns [linsert $columns 0 $part_level [table_rows $part_counts $part_areas $part_holds $part_hold_areas]]
    lappend parts "$copies x $part_level"
  }
  set design_rows [table_rows $design_counts $design_areas $design_holds $design_hold_areas]
  print_table "cell_classes: whole design, $level with [join $parts {, }]" $design_rows
  set macros [dict get $design_counts macros]
  puts [format "  synthesized logic and scan: %d cells as placed, against %d cells and %d macros in the synthesized netlists" \
    [lindex $design_rows end 1] [expr {$synthesized_total - $macros}] $macros]

  # Write the list-table fragment
  set rst [setting CELL_RST]
  file mkdir [file dirname $rst]
  lappend columns "whole design" $design_rows
  set channel [open $rst w]
  puts $channel ".. Generated by scripts/cell_classes.tcl from the 6_final databases and 1_synth.v netlists of both levels."
  puts $channel ""
  puts $channel ".. list-table:: Placed cells by class, whole design as $level with [join $parts {, }]"
  puts $channel "   :header-rows: 1"
  puts $channel ""
  puts $channel "   * - Class"
  foreach {name table} $columns {
    puts $channel "     - $name cells"
    puts $channel "     - $name area (um2)"
  }
  for {set index 0} {$index < [llength $design_rows]} {incr index} {
    puts $channel "   * - [string trim [lindex $design_rows $index 0]]"
    foreach {name table} $columns {
      lassign [lindex $table $index] label number size
      puts $channel "     - [format %d $number]"
      puts $channel "     - [format %.1f $size]"
    }
  }
  close $channel
  puts "cell_classes: wrote $rst"
}
