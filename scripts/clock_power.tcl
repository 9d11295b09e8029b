# Clock network power

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default ne ""} { return $default }
  error "clock_power: no $name in the environment"
}
set level [setting POWER_LEVEL]
if {$level ni {ack_slice ack_coalescer flat}} { error "clock_power: POWER_LEVEL is $level, not ack_slice, ack_coalescer or flat" }
set views [setting CHECK_VIEWS]
set results [setting POWER_RESULTS]
set top [expr {$level eq "ack_slice" ? "ack_slice" : "ack_coalescer"}]
set sdc [setting POWER_SDC constraints/${top}_func.sdc]
set trunk_pattern [setting POWER_TRUNK clk_*]
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set_thread_count [setting THREADS]

# Check the inputs first
set activity_files {}
if {$level in {ack_slice flat}} { dict set activity_files slice [setting SLICE_ACTIVITY] }
if {$level in {ack_coalescer flat}} { dict set activity_files top [setting TOP_ACTIVITY] }
dict for {part file} $activity_files {
  if {![file readable $file]} { error "clock_power: cannot read the $part activity file $file" }
}
set netlists [expr {$level eq "flat" ? {ack_slice ack_coalescer} : [list $top]}]
foreach name $netlists {
  foreach kind {v spef} {
    set file [file join $views $name.$kind]
    if {![file readable $file]} { error "clock_power: cannot read $file" }
  }
}
if {![file readable $sdc]} { error "clock_power: cannot read $sdc" }

# Read the typical libraries. The SRAM macros have one view, which serves every corner.
foreach lib [setting LIBS] {
  set path [string map {_SS_ _TT_} $lib]
  if {![file readable $path]} { error "clock_power: no TT library $path" }
  read_liberty $path
}
foreach lib [setting MACRO_LIBS] { read_liberty $lib }
if {$level eq "ack_coalescer"} {
  set slice_lib [setting SLICE_LIB]
  if {![file readable $slice_lib]} { error "clock_power: cannot read the slice view $slice_lib" }
  read_liberty $slice_lib
}

# Link the level
foreach name $netlists { read_verilog [file join $views $name.v] }
if {$level eq "flat"} { link_design -hier $top } else { link_design $top }

# Read the parasitics, the slice once per instance in the flat design
proc read_parasitics {} {
  global level views top slices
  read_spef [file join $views $top.spef]
  if {$level eq "flat"} {
    foreach instance $slices { read_spef -path $instance [file join $views ack_slice.spef] }
  }
}

# Read the functional constraints and propagate the clocks. The layouts have their
# trees, so the SDC's port budgets count from propagated arrivals. These need the
# parasitics first, and the SDC's loads then need them read again.
set ::clock_tree_built 1
read_parasitics
read_sdc $sdc
read_parasitics
set_propagated_clock [all_clocks]

# Time clk_reg's branch as clk behind its gate, as every other gate's branch is. The timer
# derives a generated clock's activity at a gate's output from the gate's clock and enable,
# 1.5 times the testbench's for clk_reg, and holds it over the whole branch.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port]} continue
    set cell [get_lib_cells -of_objects [get_cells -of_objects $source]]
    if {[get_property $cell is_clock_gate]} {
      puts "clock_power: [get_full_name $clock] is taken as clk behind its gate [get_full_name [get_cells -of_objects $source]]"
      delete_generated_clock $clock
    }
  }
}

# Parse an activity file of the sign-off's power check. It has one line per pin or
# port, named with dots for hierarchy, in transitions per second and duty. The loop
# at its end applies them in the sign-off's own session and is not read.
proc read_activity {file} {
  set entries {}
  set channel [open $file]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    if {[string trim $line] eq ""} continue
    if {[string match "foreach *" $line]} break
    if {![regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name density duty] ||
        ![string is double -strict $density] || ![string is double -strict $duty]} {
      close $channel
      error "clock_power: cannot parse line $number of $file: [string range $line 0 80]"
    }
    dict set entries [subst -nocommands -novariables $name] [list $density $duty]
  }
  close $channel
  if {![dict size $entries]} { error "clock_power: no activity in $file" }
  puts "clock_power: [dict size $entries] activities in $file"
  return $entries
}
set activities {}
dict for {part file} $activity_files { dict set activities $part [read_activity $file] }

# Look up a pin's activity. Slice pins of the flat design take the slice's file, and
# the rest the top's.
proc activity_of {name} {
  global level activities
  set part [expr {$level eq "ack_slice" ? "slice" : "top"}]
  if {$level eq "flat" && [regexp {^u_slice[0-9]+/(.+)$} $name -> inner]} {
    set part slice
    set name $inner
  }
  set key [string map {\\ {} / .} $name]
  set entries [dict get $activities $part]
  if {[dict exists $entries $key]} { return [dict get $entries $key] }
  return ""
}

# Apply the activities, one command per value, in transitions per ns
set_cmd_units -time ns
set groups {}
set applied 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical]} continue
  set value [activity_of [get_full_name $pin]]
  if {$value eq ""} continue
  dict lappend groups $value $pin
  incr applied
}
dict for {value pins} $groups {
  lassign $value density duty
  set_power_activity -pins $pins -density [expr {$density * 1e-9}] -duty $duty
}
set port_part [expr {$level eq "ack_slice" ? "slice" : "top"}]
foreach port [get_ports *] {
  set key [string map {\\ {} / .} [get_full_name $port]]
  if {![dict exists $activities $port_part $key]} continue
  lassign [dict get $activities $port_part $key] density duty
  set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
  incr applied
}
puts "clock_power: activity set on $applied pins and ports"

# Trace the clock network from each clock's source through buffers, inverters
# and clock gates to the clock pins of flip-flops, SRAMs and partitions
proc class_of {inst} {
  global level trunk_pattern
  set name [get_full_name $inst]
  set cell [get_lib_cells -of_objects $inst]
  if {[get_property $cell is_clock_gate]} { return gate }
  if {$level ne "ack_slice" && ![string match */* $name] && [string match $trunk_pattern $name]} { return trunk }
  return tree
}
set network {}
set sinks {}
set nets {}
set queue {}
set seen {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port]} {
      lappend queue $source
    } else {
      set inst [get_cells -of_objects $source]
      set cell [get_lib_cells -of_objects $inst]
      if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
        error "clock_power: [get_full_name $clock] starts at [get_full_name $source] of [get_property $cell name], which is no buffer or inverter"
      }
      dict set network [get_full_name $inst] [list $inst [class_of $inst]]
      lappend queue $source
    }
  }
}
while {[llength $queue]} {
  set queue [lassign $queue driver]
  set driver_name [get_full_name $driver]
  if {[dict exists $seen $driver_name]} continue
  dict set seen $driver_name 1
  set loads {flop 0.0 sram 0.0 other 0.0}
  set iterator [$driver connected_pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {![$pin is_leaf] || ![$pin is_load]} continue
    set inst [$pin instance]
    set name [get_full_name $inst]
    set cell [get_lib_cells -quiet -of_objects $inst]
    if {![llength $cell]} { error "clock_power: [get_full_name $pin] has no Liberty cell" }
    set port [$pin liberty_port]
    set capacitance [expr {([$port capacitance rise max] + [$port capacitance fall max]) / 2}]
    # The kit's clock gates take the clock on CLK
    if {[get_property $cell is_clock_gate] && [$pin port_name] eq "CLK"} {
      set kind other
      dict set network $name [list $inst gate]
      lappend queue {*}[get_pins -of_objects $inst -filter "direction == output"]
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set kind other
      dict set network $name [list $inst [class_of $inst]]
      lappend queue {*}[get_pins -of_objects $inst -filter "direction == output"]
    } elseif {[get_property $cell is_memory] && [get_property $pin is_register_clock]} {
      set kind sram
      dict set sinks $name [list $inst sram $pin]
    } elseif {[get_property $cell is_macro]} {
      set kind other
    } elseif {[get_property $cell is_sequential] && [get_property $pin is_register_clock]} {
      set kind flop
      dict set sinks $name [list $inst flop $pin]
    } else {
      error "clock_power: a clock reaches [get_full_name $pin] of [get_property $cell name], which is no buffer, inverter, clock gate or register clock pin"
    }
    dict set loads $kind [expr {[dict get $loads $kind] + $capacitance}]
  }
  $iterator finish
  dict set nets $driver_name $loads
}
if {![dict size $sinks]} { error "clock_power: the clocks reach no register" }
puts "clock_power: [dict size $network] clock network cells, [dict size $sinks] clocked flip-flops and SRAMs"

# Every pin of the network and every sink clock pin must have the testbench's
# activity. The timer replaces it with the clock's own on ungated pins, which
# must then agree with the testbench within 1%.
set checked {}
dict for {name item} $network {
  foreach pin [get_pins -of_objects [lindex $item 0]] { lappend checked $pin }
}
dict for {name item} $sinks { lappend checked [lindex $item 2] }
set missing {}
set origins {}
set worst 0.0
foreach pin $checked {
  set name [get_full_name $pin]
  set value [activity_of $name]
  if {$value eq ""} { lappend missing $name; continue }
  lassign [get_property $pin activity] density duty origin
  dict incr origins $origin
  set wanted [lindex $value 0]
  if {$origin eq "user"} {
    set limit 1e-3
  } elseif {$origin eq "clock"} {
    set limit 1e-2
  } elseif {$origin eq "constant" && $wanted == 0} {
    continue
  } else {
    error "clock_power: $name has activity of origin $origin"
  }
  set deviation [expr {abs($density - $wanted) / max($wanted, 1.0)}]
  if {$deviation > $limit} {
    error "clock_power: $name switches at [format %.4g $density] per second in the timer, against [format %.4g $wanted] in the testbench"
  }
  if {$origin eq "clock"} { set worst [expr {max($worst, $deviation)}] }
}
if {[llength $missing]} {
  error "clock_power: [llength $missing] clock network pins have no activity, first: [join [lrange $missing 0 4] {, }]"
}
puts "clock_power: activity of [llength $checked] clock network pins by origin: $origins"
puts [format "clock_power: the timer's clock activity is within %.2f%% of the testbench's" [expr {100 * $worst}]]

# Add up the network cells' power. A net's switching power goes to the flip-flop and
# SRAM clock pins on it by their share of its pin capacitance, and the driver keeps the rest.
set classes {trunk tree gate flop sram}
foreach class $classes {
  foreach field {cells internal switching leakage} { set sum($class,$field) 0 }
  foreach field {cells internal switching leakage} { set sum(slices.$class,$field) 0 }
}
proc add {class field value {inside 0}} {
  global sum
  set sum($class,$field) [expr {$sum($class,$field) + $value}]
  if {$inside} { set sum(slices.$class,$field) [expr {$sum(slices.$class,$field) + $value}] }
}
set scene [sta::cmd_scene]
set network_total 0.0
dict for {name item} $network {
  lassign $item inst class
  set inside [string match u_slice*/* $name]
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  set network_total [expr {$network_total + $total}]
  add $class cells 1 $inside
  add $class internal $internal $inside
  add $class leakage $leakage $inside
  set outputs [get_pins -of_objects $inst -filter "direction == output"]
  if {[llength $outputs] != 1} { error "clock_power: $name has [llength $outputs] outputs" }
  set output_name [get_full_name [lindex $outputs 0]]
  if {![dict exists $nets $output_name]} { error "clock_power: the net of $output_name was not traced" }
  set loads [dict get $nets $output_name]
  set capacitance [expr {[dict get $loads flop] + [dict get $loads sram] + [dict get $loads other]}]
  if {$capacitance <= 0} {
    add $class switching $switching $inside
    continue
  }
  foreach kind {flop sram} {
    add $kind switching [expr {$switching * [dict get $loads $kind] / $capacitance}] $inside
  }
  add $class switching [expr {$switching * [dict get $loads other] / $capacitance}] $inside
}

# Find the internal power of the sink clock pins. Every other pin of a flip-flop or
# SRAM is held still at its own duty, so only the clock pin's groups remain.
set still {}
set sink_internal 0.0
dict for {name item} $sinks {
  lassign $item inst class clock_pin
  set sink_internal [expr {$sink_internal + [lindex [sta::instance_power $inst $scene] 0]}]
  foreach pin [get_pins -of_objects $inst] {
    if {$pin eq $clock_pin || [get_property $pin direction] ni {input output}} continue
    set value [activity_of [get_full_name $pin]]
    if {$value eq ""} { error "clock_power: [get_full_name $pin] has no activity, which the clock pin share of $name needs" }
    dict lappend still [lindex $value 1] $pin
  }
}
dict for {duty pins} $still { set_power_activity -pins $pins -density 0 -duty $duty }
set clock_pin_internal 0.0
dict for {name item} $sinks {
  lassign $item inst class clock_pin
  set inside [string match u_slice*/* $name]
  lassign [sta::instance_power $inst $scene] internal
  set clock_pin_internal [expr {$clock_pin_internal + $internal}]
  add $class cells 1 $inside
  add $class internal $internal $inside
}
puts [format "clock_power: the clocked cells' internal power is %.3f mW, %.3f mW of it on their clock pins" \
  [expr {$sink_internal * 1e3}] [expr {$clock_pin_internal * 1e3}]]
puts [format "clock_power: the network cells alone, switching of their nets included, take %.3f mW" \
  [expr {$network_total * 1e3}]]

# Print and keep the rows
set labels {
  trunk "Trunk buffers" tree "Tree buffers and inverters" gate "Clock gates (ICG)"
  flop "Flip-flop clock pins" sram "SRAM clock pins"
}
proc rows_of {prefix} {
  global classes sum labels level
  set rows {}
  set totals {0 0.0 0.0 0.0}
  foreach class $classes {
    set values {}
    foreach field {cells internal switching leakage} { lappend values $sum($prefix$class,$field) }
    lassign $values cells internal switching leakage
    if {$class eq "trunk" && $level eq "ack_slice"} continue
    set total [expr {$internal + $switching + $leakage}]
    lappend rows [list $class [dict get $labels $class] $cells $internal $switching $leakage $total]
    set totals [lmap a $totals b $values { expr {$a + $b} }]
  }
  lassign $totals cells internal switching leakage
  lappend rows [list total Total $cells $internal $switching $leakage [expr {$internal + $switching + $leakage}]]
  return $rows
}
set tables [list $level [rows_of ""]]
if {$level eq "flat"} { lappend tables flat.slices [rows_of slices.] }
set channel [open $results w]
foreach {name rows} $tables {
  puts ""
  puts "clock_power: $name, mW at TT"
  puts [format "  %-28s %7s %9s %9s %9s %9s" class cells internal switching leakage total]
  foreach row $rows {
    lassign $row class label cells internal switching leakage total
    set milliwatts [lmap value [list $internal $switching $leakage $total] { expr {$value * 1e3} }]
    puts [format "  %-28s %7d %9.3f %9.3f %9.3f %9.3f" $label $cells {*}$milliwatts]
    puts $channel [join [list $name $class $cells {*}[lmap value $milliwatts { format %.4f $value }]] |]
  }
}
close $channel
puts ""
puts "clock_power: the SRAM macros have a typical view only, and the nets driven by ports count no switching power"
if {$level eq "ack_coalescer"} { puts "clock_power: the slices' clock pins count with the trunk nets that drive them" }
puts "clock_power: $level rows in $results"
