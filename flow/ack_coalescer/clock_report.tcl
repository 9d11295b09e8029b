# Top clock groups and reports

proc slice_names {} {
  lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}
  }]
}

# The clk registers by place, all but the clock gates: the spine, and the stations in each
# corridor beside an outer slice
proc clock_groups {} {
  set block [ord::get_db_block]
  set slices [slice_names]
  set spine_x0 [[[$block findInst [lindex $slices 1]] getBBox] xMax]
  set spine_x1 [[[$block findInst [lindex $slices 2]] getBBox] xMin]
  set row_y0 [[[$block findInst [lindex $slices 0]] getBBox] yMin]
  set middle [expr {[[$block getDieArea] xMax] / 2}]
  set groups [dict create spine {} west_south {} west_north {} east_south {} east_north {}]
  set divided {}
  foreach pin [all_registers -clock clk_reg -clock_pins -edge_triggered] { dict set divided [get_full_name $pin] 1 }
  foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
    if {[dict exists $divided [get_full_name $pin]]} continue
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    set term [$inst findITerm [get_property $pin lib_pin_name]]
    lassign [$term getAvgXY] found x y
    set name [get_full_name $pin]
    if {$x >= $spine_x0 && $x <= $spine_x1} {
      dict lappend groups spine $name
    } else {
      set side [expr {$x < $middle ? "west" : "east"}]
      dict lappend groups ${side}_[expr {$y < $row_y0 ? "south" : "north"}] $name
    }
  }
  return $groups
}

# Clock pins of clk_reg's registers, its own clock gates apart
proc register_flops {} {
  lmap pin [all_registers -clock clk_reg -clock_pins -edge_triggered] {
    set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    expr {[string match ICG* [get_property $cell name]] ? [continue] : [get_full_name $pin]}
  }
}

# Flip-flop clock pins below a clock gate, through the buffers of its own tree
proc gated_flops {gate} {
  flops_below [[$gate findITerm GCLK] getNet]
}

proc flops_below {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend pins [string map {\\ ""} [pin_name $term]]
      }
    }
  }
  return $pins
}

proc move_gate {gate net} {
  set clock [$gate findITerm CLK]
  $gate setDoNotTouch 0
  $clock disconnect
  $clock connect $net
  $gate setDoNotTouch 1
}

proc pin_name {term} {
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# Each clock gate's flip-flops, and the free flip-flops of the group that holds them: a place
# group of clk, or clk_reg
proc gate_groups {} {
  set block [ord::get_db_block]
  set gates [lmap inst [$block getInsts] {
    expr {[string match ICG* [[$inst getMaster] getName]] && [$inst getName] ne $::register_clock_gate ? $inst : [continue]}
  }]
  set gated {}
  set all_gated {}
  foreach gate $gates {
    set flops [gated_flops $gate]
    dict set gated [$gate getName] $flops
    foreach pin $flops { dict set all_gated $pin 1 }
  }
  set groups [clock_groups]
  dict set groups clk_reg [register_flops]
  set result {}
  foreach gate $gates {
    set flops [dict get $gated [$gate getName]]
    set peers {}
    dict for {name pins} $groups {
      if {[lindex $flops 0] in $pins} {
        set peers [lmap pin $pins { expr {[dict exists $all_gated $pin] ? [continue] : $pin} }]
      }
    }
    if {![llength $flops] || ![llength $peers]} {
      error "gate_groups: no flip-flops or no free group beside the gate [$gate getName]"
    }
    dict set result [$gate getName] [list $flops $peers]
  }
  return $result
}

# How late a gate's flip-flops are against the free ones of their group, on the mean over
# the given corners
proc gate_lateness {flops peers corners} {
  set late 0.0
  foreach corner $corners {
    set late [expr {$late + ([mean_arrival $flops $corner] - [mean_arrival $peers $corner]) / [llength $corners]}]
  }
  return $late
}

# Clock tree delay inside a slice from its view at one corner and clock slew, midway between
# its earliest and latest flip-flop
proc slice_insertion {corner slew} {
  set lib [lindex $::env(MACRO_LIBS) 0]
  if {$corner eq "fast"} { set lib [string map {_SS.lib _FF.lib} $lib] }
  set text [read_file $lib]
  set sum 0.0
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $type;" $text]
    if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)[^v]*values\("([0-9.,]+)"\)} $text -> template values]} {
      error "slice_insertion: no $type in $lib"
    }
    set at [string first "lu_table_template($template)" $text]
    if {$at < 0 || ![regexp -start $at {index_1\("([0-9.,]+)"\)} $text -> index]} {
      error "slice_insertion: no template $template in $lib"
    }
    set xs [split $index ,]
    set ys [split $values ,]
    set value [lindex $ys end]
    for {set i 1} {$i < [llength $xs]} {incr i} {
      if {$slew <= [lindex $xs $i]} {
        set x0 [lindex $xs [expr {$i - 1}]]
        set y0 [lindex $ys [expr {$i - 1}]]
        set value [expr {$y0 + ($slew - $x0) * ([lindex $ys $i] - $y0) / ([lindex $xs $i] - $x0)}]
        break
      }
    }
    set sum [expr {$sum + $value}]
  }
  expr {$sum / 2}
}

# Mean clock arrival, midway between early and late, over pins at one corner
proc mean_arrival {pins corner} {
  if {![llength $pins]} {
    error "mean_arrival: no pins"
  }
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [tcl::mathop::+ {*}[clock_arrival [get_pins $pin] $corner]] / 2}]
  }
  expr {$sum / [llength $pins]}
}

# The slices' flip-flops, at their pin's arrival plus the view's insertion delay, by corner
proc slice_flops {corner} {
  set sum 0.0
  foreach slice [slice_names] {
    set pin [get_pins $slice/clk]
    set insertion [slice_insertion $corner [get_property $pin slew_max]]
    set sum [expr {$sum + [mean_arrival [list $slice/clk] $corner] + $insertion}]
  }
  expr {$sum / [llength [slice_names]]}
}

# Clock arrival and slew at each slice pin, the slices' flip-flops, and the mean arrival over
# each group of the top's registers
proc report_slice_clocks {stage} {
  set groups [clock_groups]
  dict set groups clk_reg [lmap pin [all_registers -clock clk_reg -clock_pins -edge_triggered] { get_full_name $pin }]
  set report $::env(BUILD_DIR)/reports/$stage.slices.rpt
  set channel [open $report w]
  puts $channel "stage $stage, clock arrival midway between early and late (ps)"
  puts $channel [format "%-12s %-6s %9s %9s %9s" sink corner arrival slew_ps flops_ps]
  foreach corner {slow fast} {
    foreach slice [slice_names] {
      set pin [get_pins $slice/clk]
      set arrival [mean_arrival [list $slice/clk] $corner]
      set slew [get_property $pin slew_max]
      puts $channel [format "%-12s %-6s %9.1f %9.1f %9.1f" $slice $corner $arrival $slew \
        [expr {$arrival + [slice_insertion $corner $slew]}]]
    }
    dict for {name pins} $groups {
      puts $channel [format "%-12s %-6s %9.1f" $name $corner [mean_arrival $pins $corner]]
    }
  }
  close $channel
  puts [read_file $report]
  set paths $::env(BUILD_DIR)/reports/$stage.slice_paths.rpt
  file delete $paths
  foreach slice [slice_names] {
    report_checks -unconstrained -rise_to [get_pins $slice/clk] -scenes slow -format full_clock_expanded \
      >> $paths
  }
}
