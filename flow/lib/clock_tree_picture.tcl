# Clock tree of a level, traced for its picture

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default ne ""} { return $default }
  error "clock_tree: no $name in the environment"
}
set db_path [setting CLOCK_DB]
set level_name [setting CLOCK_LEVEL]
set out_path [setting CLOCK_TREE_OUT]
set port_name [setting CLOCK_PORT clk]
set divider_glob [expr {[info exists ::env(CLOCK_DIVIDER)] ? $::env(CLOCK_DIVIDER) : ""}]
set divided_name [setting CLOCK_DIVIDED clk_reg]
set partition_glob [setting CLOCK_PARTITIONS ack_slice]

if {![file readable $db_path]} { error "clock_tree: $level_name: cannot read the database $db_path" }
read_db $db_path
set block [ord::get_db_block]
if {$block eq "" || $block eq "NULL"} { error "clock_tree: $level_name: $db_path holds no block" }
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc um {value} { return [format %.3f [expr {$value / $::dbu}]] }
proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [um $x] [um $y]]
}
proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm getIoType] eq $direction} { lappend pins $iterm }
  }
  return $pins
}

# What a cell reached on pin ITERM is: a tree cell kind (buffer, inverter, gate, divider), or a
# sink kind (register, sram, partition, data for a pin that is no clock pin)
proc classify {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set name [$master getName]
  set clock_pin [expr {[[$iterm getMTerm] getSigType] eq "CLOCK"}]
  if {[$master getType] eq "BLOCK"} {
    if {!$clock_pin} { return data }
    return [expr {[string match $::partition_glob $name] ? "partition" : "sram"}]
  }
  if {$clock_pin && $::divider_glob ne "" && [string match $::divider_glob [$inst getName]]} { return divider }
  if {[string match ICG* $name]} { return [expr {$clock_pin ? "gate" : "data"}] }
  if {[llength [signal_pins $inst INPUT]] == 1 && [llength [signal_pins $inst OUTPUT]] == 1} {
    return [expr {[string match INV* $name] || [string match CKINV* $name] ? "inverter" : "buffer"}]
  }
  if {$clock_pin} { return register }
  return data
}

set port [$block findBTerm $port_name]
if {$port eq "" || $port eq "NULL"} { error "clock_tree: $level_name: no clock port $port_name in $db_path" }
set root_net [$port getNet]
if {$root_net eq "" || $root_net eq "NULL"} { error "clock_tree: $level_name: the clock port $port_name has no net" }
set port_box [$port getBBox]
set port_xy [list [um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]] [um [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]]

# Breadth first from the port: a net driven from level L (the port is level 0) leads to the
# cells of level L + 1 and to the sinks of level L. Every cell past a divider belongs to the
# divided clock's branch.
set tree_lines {}
set net_lines {}
set sink_lines {}
set counts [dict create]
set seen [dict create]
set frontier [list [list $root_net 0 $port_name $port_xy]]
set max_level 0
set data_pins {}
while {[llength $frontier]} {
  set next {}
  foreach item $frontier {
    lassign $item net level branch driver_xy
    set segments {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} continue
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set inst [$iterm getInst]
      set kind [classify $iterm]
      set load_xy [pin_xy $iterm]
      lappend segments [concat $driver_xy $load_xy]
      if {$kind in {buffer inverter gate divider}} {
        set leaf 0
        if {[dict exists $seen $inst]} continue
        dict set seen $inst 1
        set cell_level [expr {$level + 1}]
        set cell_branch [expr {$kind eq "divider" ? $divided_name : $branch}]
        set max_level [expr {max($max_level, $cell_level)}]
        dict incr counts "$cell_branch,$cell_level,$kind"
        set outputs [signal_pins $inst OUTPUT]
        set out_xy [expr {[llength $outputs] ? [pin_xy [lindex $outputs 0]] : $load_xy}]
        lappend tree_lines [concat tree $cell_level $cell_branch $kind [list [$inst getName]] \
          [[$inst getMaster] getName] $out_xy [box_um [$inst getBBox]]]
        foreach output $outputs {
          set out_net [$output getNet]
          if {$out_net eq "" || $out_net eq "NULL"} continue
          lappend next [list $out_net $cell_level $cell_branch [pin_xy $output]]
        }
      } else {
        # A sink counts at the level of the cell that drives it
        dict incr counts "$branch,$level,$kind"
        if {$kind eq "data"} { lappend data_pins "[$inst getName]/[[$iterm getMTerm] getName]" }
        lappend sink_lines [concat sink $level $branch $kind $load_xy [list [$inst getName]]]
      }
    }
    # Nets that end at sinks only are drawn thinner
    foreach segment $segments { lappend net_lines [concat net $level $branch $leaf $segment] }
  }
  set frontier $next
}

# Summary by branch and level
proc count {branch level kind} {
  if {[dict exists $::counts "$branch,$level,$kind"]} { return [dict get $::counts "$branch,$level,$kind"] }
  return 0
}
set totals [dict create]
puts "clock_tree: $level_name from $db_path, port $port_name"
puts "clock_tree: cells of each level, and the sinks that the level's cells drive"
set columns {buffer inverter gate divider register sram partition data}
puts [format "clock_tree: %-8s %5s %6s %7s %7s %6s %8s | %9s %8s %9s %5s" branch level cells buffers inverters gates dividers \
  registers SRAM_clk slice_clk data]
foreach branch [list $port_name $divided_name] {
  for {set level 0} {$level <= $max_level} {incr level} {
    set row {}
    foreach kind $columns {
      lappend row [count $branch $level $kind]
      dict incr totals $kind [count $branch $level $kind]
    }
    lassign $row buffers inverters gates dividers
    set cells [expr {$buffers + $inverters + $gates + $dividers}]
    if {[tcl::mathop::+ {*}$row] == 0} continue
    puts [format "clock_tree: %-8s %5d %6d %7d %7d %6d %8d | %9d %8d %9d %5d" $branch $level $cells {*}$row]
  }
}
set tree_cells [llength $tree_lines]
set sinks [expr {[dict get $totals register] + [dict get $totals sram] + [dict get $totals partition]}]
puts [format "clock_tree: %s: %d tree cells in %d levels (%d buffers, %d inverters, %d clock gates, %d dividers);\
 sinks: %d register clock pins, %d SRAM clk pins, %d slice clk pins, %d other pins" \
  $level_name $tree_cells $max_level [dict get $totals buffer] [dict get $totals inverter] [dict get $totals gate] \
  [dict get $totals divider] [dict get $totals register] [dict get $totals sram] [dict get $totals partition] [dict get $totals data]]

if {[llength $data_pins]} {
  puts "clock_tree: warning: $level_name: [llength $data_pins] pins that are no clock pins take a clock, first: [join [lrange $data_pins 0 4] {, }]"
}
if {$tree_cells == 0} { error "clock_tree: $level_name: no buffer, inverter or clock gate hangs on the clock port $port_name" }
if {$sinks == 0} { error "clock_tree: $level_name: the tree from $port_name reaches no register, SRAM or partition clock pin" }
if {$divider_glob ne "" && [dict get $totals divider] == 0} {
  error "clock_tree: $level_name: no divider matching $divider_glob hangs on the tree of $port_name"
}

# Geometry for the drawing: the die, the port, the blocks, the placed cells, then the tree
file mkdir [file dirname $out_path]
set out [open $out_path.tmp w]
puts $out [list level $level_name]
puts $out [list db $db_path]
puts $out [list clocks $port_name $divided_name]
puts $out [concat die [box_um [$block getDieArea]]]
puts $out [concat port $port_name $port_xy]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "BLOCK"} {
    set kind [expr {[string match $partition_glob [$master getName]] ? "partition" : "sram"}]
    puts $out [concat block $kind [list [$inst getName]] [$master getName] [box_um [$inst getBBox]]]
  } elseif {$type in {CORE CORE_TIELOW CORE_TIEHIGH} && ![dict exists $seen $inst]} {
    puts $out [concat cell [box_um [$inst getBBox]]]
  }
}
foreach line [concat $tree_lines $net_lines $sink_lines] { puts $out $line }
close $out
file rename -force $out_path.tmp $out_path
puts "clock_tree: wrote $out_path"
