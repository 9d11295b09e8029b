# Design targets

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default ne ""} { return $default }
  error "design_targets: no $name in the environment"
}
set views [setting CHECK_VIEWS]
set results [setting TARGET_RESULTS]
set slice_floorplan [setting SLICE_FLOORPLAN_LOG]
set top_floorplan [setting TOP_FLOORPLAN_LOG]
set hold_prefix [setting HOLD_PREFIX hold]
set slvt_limit 35.0
set hold_limit 10.0
set channel_limit 12.0

set rows {}
set failures 0
proc row {check value target ok} {
  global rows failures
  if {!$ok} { incr failures }
  lappend rows [list $check $value $target [expr {$ok ? "PASS" : "FAIL"}]]
}

# Link both levels
foreach lib [concat [setting LIBS] [setting MACRO_LIBS]] { read_liberty $lib }
foreach level {ack_slice ack_coalescer} {
  set netlist [file join $views $level.v]
  if {![file readable $netlist]} { error "design_targets: cannot read $netlist" }
  read_verilog $netlist
}
link_design -hier ack_coalescer

# Count cells, SLVT cells and hold repair cells, by level and flat. Hold repair
# names its buffers and delay cells by a prefix and a number.
# Fill, taps and decaps are left out. Areas come from the library cell, because
# the instance's own area property reads wrongly in the router's timer.
set counts {}
set area_of {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical] || [get_property $cell is_macro]} continue
  set name [get_full_name $cell]
  set level [expr {[regexp {^u_slice[0-9]+/} $name] ? "slices" : "top"}]
  set master [get_property $cell ref_name]
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} continue
  if {![dict exists $area_of $master]} {
    set lib_cell [lindex [get_lib_cells */$master] 0]
    if {$lib_cell eq ""} { error "design_targets: no library cell for $master" }
    dict set area_of $master [get_property $lib_cell area]
  }
  set area [dict get $area_of $master]
  dict incr counts "$level cells"
  dict set counts "$level area" [expr {([dict exists $counts "$level area"] ? [dict get $counts "$level area"] : 0.0) + $area}]
  if {[string match *_ASAP7_75t_SL $master]} { dict incr counts "$level slvt" }
  set leaf [lindex [split $name /] end]
  if {[regexp "^${hold_prefix}\[0-9\]+\$" $leaf]} {
    if {![regexp {^(BUF|HB|DLY|INV|CKINV)} $master]} {
      puts "design_targets: $name carries the hold prefix but is a $master"
    }
    dict incr counts "$level hold"
    dict set counts "$level hold_area" \
      [expr {([dict exists $counts "$level hold_area"] ? [dict get $counts "$level hold_area"] : 0.0) + $area}]
  }
}
foreach level {slices top} {
  foreach item {cells slvt hold} {
    if {![dict exists $counts "$level $item"]} { dict set counts "$level $item" 0 }
  }
  foreach item {area hold_area} {
    if {![dict exists $counts "$level $item"]} { dict set counts "$level $item" 0.0 }
  }
  if {![dict get $counts "$level cells"]} { error "design_targets: no cells found in the $level" }
}
proc total {item} {
  global counts
  expr {[dict get $counts "slices $item"] + [dict get $counts "top $item"]}
}

# SLVT share of the cells
foreach level {slices top} {
  set share [expr {100.0 * [dict get $counts "$level slvt"] / [dict get $counts "$level cells"]}]
  row "slvt_pct_$level" [format "%.1f (%d of %d)" $share [dict get $counts "$level slvt"] \
    [dict get $counts "$level cells"]] "<= $slvt_limit" [expr {$share <= $slvt_limit}]
}
set share [expr {100.0 * [total slvt] / [total cells]}]
row slvt_pct_flat [format "%.1f (%d of %d)" $share [total slvt] [total cells]] "<= $slvt_limit" \
  [expr {$share <= $slvt_limit}]

# Hold repair cells against the cell area
foreach level {slices top} {
  set share [expr {100.0 * [dict get $counts "$level hold_area"] / [dict get $counts "$level area"]}]
  row "hold_area_pct_$level" [format "%.2f (%d cells, %.1f um2)" $share [dict get $counts "$level hold"] \
    [dict get $counts "$level hold_area"]] "< $hold_limit" [expr {$share < $hold_limit}]
}
set share [expr {100.0 * [total hold_area] / [total area]}]
row hold_area_pct_flat [format "%.2f (%d cells, %.1f um2)" $share [total hold] [total hold_area]] \
  "< $hold_limit" [expr {$share < $hold_limit}]

# Slice utilization and channel widths, as the floorplan check reports them
proc floorplan_line {log name} {
  if {![file readable $log]} { return "" }
  set text [read [set file [open $log]]]
  close $file
  if {[regexp -line "^(PASS|FAIL) $name: (.*)\$" $text -> result detail]} { return [list $result $detail] }
  return ""
}
set found [floorplan_line $slice_floorplan utilization]
if {$found eq "" || ![regexp {core ([0-9.]+)%.*planned ([0-9.]+)% within ([0-9.]+)} [lindex $found 1] -> used planned band]} {
  row slice_utilization_pct "no utilization line in $slice_floorplan" "54" 0
} else {
  row slice_utilization_pct "$used" "$planned +- $band" [expr {[lindex $found 0] eq "PASS"}]
}
set found [floorplan_line $top_floorplan channel_width]
if {$found eq "" || ![regexp {widths ([0-9. ]+) um} [lindex $found 1] -> widths] || ![llength $widths]} {
  row channel_width_um "no channel_width line in $top_floorplan" "<= $channel_limit" 0
} else {
  set widest [tcl::mathfunc::max {*}$widths]
  row channel_width_um "[join $widths {, }]" "<= $channel_limit" [expr {$widest <= $channel_limit}]
}

# Print and keep the rows
set channel [open $results w]
puts [format "%-22s %-34s %-12s %s" check value target result]
foreach item $rows {
  puts [format "%-22s %-34s %-12s %s" {*}$item]
  puts $channel [join $item |]
}
close $channel
puts "design_targets: $failures of [llength $rows] rows failed"
if {$failures} { exit 1 }
