# Flat timing and clock table

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default ne ""} { return $default }
  error "flat_timing: no $name in the environment"
}
set views [setting CHECK_VIEWS]
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set report [setting FLAT_REPORT timing]
if {$report ni {timing clocks budgets scan_enable}} {
  error "flat_timing: FLAT_REPORT is $report, not timing, clocks, budgets or scan_enable"
}
set results [setting FLAT_RESULTS]
set sdc [setting FLAT_SDC constraints/ack_coalescer_$mode.sdc]

# Free scan_en for its own timing. Both modes hold it by case analysis, so without this no
# check times its trees. In functional mode it gets the flow's multicycle budget.
if {$report eq "scan_enable"} {
  if {![file readable $sdc]} { error "flat_timing: cannot read $sdc" }
  set text [read [set file [open $sdc]]]
  close $file
  set count [regsub -all -line {^set_case_analysis [01] \[get_ports scan_en\]\s*$} $text {} text]
  if {$count != 1} { error "flat_timing: expected one case analysis on scan_en in $sdc, found $count" }
  if {$mode eq "func"} {
    set setup_text [read [set file [open [setting FLAT_TOP_SETUP flow/ack_coalescer/setup.tcl]]]]
    close $file
    if {![regexp -line {^set scan_enable_cycles ([0-9]+)$} $setup_text -> scan_enable_cycles]} {
      error "flat_timing: no scan_enable_cycles in the top's flow settings"
    }
    append text "\nset_multicycle_path -setup -start $scan_enable_cycles -from \[get_ports scan_en\]\n"
    append text "set_multicycle_path -hold -start [expr {$scan_enable_cycles - 1}] -from \[get_ports scan_en\]\n"
  }
  set sdc [file rootname $results].sdc
  set channel [open $sdc w]
  puts -nonewline $channel $text
  close $channel
}
set spef_dir [setting FLAT_SPEF_DIR $views]
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set_thread_count [setting THREADS]

set rows {}
set failures 0
proc row {check value target ok} {
  global rows failures mode corner
  set result [expr {$ok ? "PASS" : "FAIL"}]
  if {!$ok} { incr failures }
  lappend rows [list $check $mode $corner $value $target $result]
}

# Read the corner's libraries. The SRAM macros have one typical view, which
# serves every corner, so figures that rest on them are estimates.
foreach lib [setting LIBS] {
  set path [string map [list _SS_ _${corner}_] $lib]
  if {![file readable $path]} { error "flat_timing: no $corner library $path" }
  read_liberty $path
}
foreach lib [setting MACRO_LIBS] { read_liberty $lib }

# Link the top over the slice netlist
foreach level {ack_slice ack_coalescer} {
  set netlist [file join $views $level.v]
  if {![file readable $netlist]} { error "flat_timing: cannot read $netlist" }
  read_verilog $netlist
}
link_design -hier ack_coalescer

# Find out whether the clocks have a tree: before one, a clock net drives
# thousands of register clock pins.
set sinks {}
foreach pin [all_registers -clock_pins] {
  dict incr sinks [get_full_name [get_nets -of_objects $pin]]
}
set widest [tcl::mathfunc::max {*}[dict values $sinks]]
set tree [expr {$widest <= [setting FLAT_TREE_FANOUT 200]}]
if {$tree} {
  set ::clock_tree_built 1
  puts "flat_timing: clock tree present, largest clock net drives $widest register clock pins"
} else {
  puts "flat_timing: no clock tree, a clock net drives $widest register clock pins"
}

# Read the parasitics of each level, the slice once per instance
proc read_parasitics {} {
  global spef_dir corner slices views
  set top [file join $spef_dir ack_coalescer.spef]
  set slice [file join $spef_dir ack_slice.spef]
  if {$spef_dir ne $views} {
    set top [file join $spef_dir ack_coalescer parasitics $corner.spef]
    set slice [file join $spef_dir ack_slice parasitics $corner.spef]
  }
  foreach file [list $top $slice] {
    if {![file readable $file]} { error "flat_timing: cannot read $file" }
  }
  read_spef $top
  foreach instance $slices { read_spef -path $instance $slice }
  return [list $top $slice]
}

# Constraints. The port budgets count from the mean clock arrival, which needs
# the parasitics first; the SDC's loads then need them read again.
if {![file readable $sdc]} { error "flat_timing: cannot read $sdc" }
if {$tree} { read_parasitics }
read_sdc $sdc
set parasitics [read_parasitics]
if {$tree} { set_propagated_clock [all_clocks] }

# The top's constraints see the slices as blocks, so the slice constraints'
# derate on the typical-only SRAM views is set here again.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Every loaded net needs parasitics; tie cells and unloaded drivers need none
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} { set pin [get_ports -quiet $name] }
  if {![llength $pin]} { lappend missing $name; continue }
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength [get_ports -quiet -of_objects $net]] && [get_property $pin direction] ne "input"} {
    lappend loads port
  }
  if {![llength $loads]} continue
  set cell [get_cells -quiet -of_objects $pin]
  if {[llength $cell] && [string match TIE* [get_property [get_lib_cells -of_objects $cell] name]]} continue
  lappend missing $name
}
row parasitics "[llength $missing] loaded nets unannotated" "0" [expr {![llength $missing]}]
if {[llength $missing]} { puts "flat_timing: without parasitics: [lrange $missing 0 9]" }

proc slack_of {args} {
  with_output_to_variable text { report_checks {*}$args -format end -group_path_count 1 }
  if {[regexp {\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $text -> slack]} { return $slack }
  return ""
}
proc show {value} { expr {$value eq "" ? "none" : [format %.1f $value]} }

# Setup at the slow corner, hold at every corner
if {$report eq "timing"} {
  set checks [expr {$corner eq "SS" ? {max min} : {min}}]
  set details [file rootname $results].paths.rpt
  set channel [open $details w]
  puts $channel "Flat timing, mode $mode, corner $corner, parasitics [join $parasitics { and }]"
  puts $channel [expr {$tree ? "Clocks propagated through the tree" : "Clocks ideal: no clock tree yet"}]
  close $channel
  foreach check $checks {
    set name [dict get {max setup min hold} $check]
    set worst [worst_slack -$check]
    set total [total_negative_slack -$check]
    row "${name}_wns_ps" [format %.1f $worst] ">= 0" [expr {$worst >= 0}]
    row "${name}_tns_ps" [format %.1f $total] "0" [expr {$total >= 0}]

    # Worst paths across each slice boundary, both ways
    foreach instance $slices {
      set inputs [get_pins $instance/* -filter "direction == input"]
      set outputs [get_pins $instance/* -filter "direction == output"]
      foreach {way pins} [list into $inputs out_of $outputs] {
        set slack [slack_of -path_delay $check -through $pins]
        row "${name}_${way}_$instance" [show $slack] ">= 0" [expr {$slack ne "" && $slack >= 0}]
      }
      report_checks -path_delay $check -through [concat $inputs $outputs] -group_path_count 3 \
        -format full_clock_expanded -fields {slew capacitance fanout} >> $details
    }
  }

  # Name the worst setup path, then find the worst one of the function alone
  # The kit's scan flip-flops keep a setup check on SI that no SE condition guards, so
  # functional mode also times scan_in to the first flip-flop of each chain against the port's
  # budget, with scan_en held low. The function's margin leaves out paths from the scan
  # ports, to scan_out and into SI pins. False paths set here stay in this session only.
  if {$corner eq "SS" && $mode eq "func"} {
    set worst [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
    if {$worst eq ""} { error "flat_timing: no setup path" }
    row setup_worst_start [get_full_name [get_property $worst startpoint]] "-" 1
    row setup_worst_end [get_full_name [get_property $worst endpoint]] "-" 1
    set_false_path -from [get_ports {scan_en scan_in[*]}]
    set_false_path -to [get_ports {scan_out[*]}]
    set function ""
    foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 200 -endpoint_path_count 1] {
      if {![string match */SI [get_full_name [get_property $path endpoint]]]} {
        set function $path
        break
      }
    }
    if {$function eq ""} { error "flat_timing: no functional setup path among the 200 worst" }
    set slack [expr {[get_property $function slack] * 1.0}]
    row setup_wns_function_ps [format %.1f $slack] ">= 0" [expr {$slack >= 0}]
    row setup_function_start [get_full_name [get_property $function startpoint]] "-" 1
    row setup_function_end [get_full_name [get_property $function endpoint]] "-" 1
    set channel [open $details a]
    puts $channel "\nWorst setup path of the function alone"
    close $channel
    report_checks -path_delay max -through [get_property $function endpoint] -from [get_property $function startpoint] \
      -format full_clock_expanded -fields {slew capacitance fanout} >> $details
  }
  puts "flat_timing: worst boundary paths in $details"
}

# Insertion delay by slice and macro class, and skew in each clock domain
if {$report eq "clocks"} {
  set limits {clk 595 clk_reg 714}
  set skew_limit 100
  set flop_skew_limit 35
  if {!$tree} { set_propagated_clock [all_clocks] }
  set table [file rootname $results].table.rpt
  set channel [open $table w]
  puts $channel "clock group class sinks min_ps max_ps"
  # all_registers -rise_clock clk also returns clk_reg's registers, since clk_reg is clk behind
  # a gate
  set divided {}
  foreach pin [all_registers -rise_clock clk_reg -edge_triggered -clock_pins] {
    dict set divided [get_full_name $pin] 1
  }
  foreach clock [dict keys $limits] {
    set groups {}
    set spread {}
    set flop_spread {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      if {$clock eq "clk" && [dict exists $divided [get_full_name $pin]]} continue
      with_output_to_variable text { report_arrival -digits 3 $pin }
      set head "($clock ^) r "
      set at [string first $head $text]
      if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "flat_timing: no $clock arrival at [get_full_name $pin]"
      }
      set name [get_full_name $pin]
      set group top
      regexp {^(u_slice[0-9]+)/} $name -> group
      set master [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
      set class [expr {[string match fakeram* $master] ? $master : "flip-flops"}]
      dict lappend groups [list $group $class] $late
      lappend spread [expr {($early + $late) / 2}]
      if {$class eq "flip-flops"} { lappend flop_spread [expr {($early + $late) / 2}] }
    }
    if {![dict size $groups]} { error "flat_timing: no register is clocked by $clock" }
    set latest 0
    foreach key [lsort [dict keys $groups]] {
      set values [dict get $groups $key]
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set latest [expr {max($latest, $high)}]
      puts $channel [format "%s %s %s %d %.1f %.1f" $clock {*}$key [llength $values] $low $high]
      puts [format "flat_timing: %-8s %-9s %-16s %6d sinks, insertion %7.1f to %7.1f ps" $clock {*}$key \
        [llength $values] $low $high]
    }
    set skew [expr {[tcl::mathfunc::max {*}$spread] - [tcl::mathfunc::min {*}$spread]}]
    set flop_skew [expr {[tcl::mathfunc::max {*}$flop_spread] - [tcl::mathfunc::min {*}$flop_spread]}]
    set note [expr {$tree ? "" : " (no tree)"}]
    puts [format "flat_timing: %-8s insertion up to %.1f ps, skew %.1f ps, %.1f ps over the flip-flops" \
      $clock $latest $skew $flop_skew]
    if {$corner in {SS FF}} {
      row "${clock}_insertion_ps" [format "%.1f%s" $latest $note] "<= [dict get $limits $clock]" \
        [expr {$tree && $latest <= [dict get $limits $clock]}]
      row "${clock}_skew_ps" [format "%.1f%s" $skew $note] "<= $skew_limit" [expr {$tree && $skew <= $skew_limit}]
    }

    # The flip-flops alone are held to the design's skew aim at SS, since the SRAMs lead them
    if {$corner eq "SS"} {
      row "${clock}_flop_skew_ps" [format "%.1f%s" $flop_skew $note] "<= $flop_skew_limit" \
        [expr {$tree && $flop_skew <= $flop_skew_limit}]
    }
  }
  close $channel
  puts "flat_timing: insertion delay table in $table"

  # Clock-pin slew, where the constraints limit the clock path
  set text [read [set file [open $sdc]]]
  close $file
  set limit ""
  foreach line [split $text \n] {
    if {[regexp {^\s*set_max_transition\s+(.*-clock_path.*)$} $line -> arguments]} {
      foreach word $arguments {
        if {[string is double -strict $word]} { set limit [expr {$limit eq "" ? $word : min($limit, $word)}] }
      }
    }
  }
  if {$limit eq ""} {
    puts "flat_timing: [file tail $sdc] sets no set_max_transition -clock_path, so the clock-pin slew check does not apply"
    lappend rows [list clock_pin_slew_ps $mode $corner "no limit in [file tail $sdc]" "-" "N/A"]
  } else {
    set worst 0
    set worst_pin ""
    foreach pin [get_pins -hierarchical * -filter "is_clock == 1"] {
      if {[get_property $pin is_hierarchical]} continue
      set slew [get_property $pin slew_max]
      if {$slew > $worst} { set worst $slew; set worst_pin [get_full_name $pin] }
    }
    row clock_pin_slew_ps [format "%.1f at %s" $worst $worst_pin] "<= $limit" [expr {$worst <= $limit}]
  }
}


# Setup at SS and hold at FF from scan_en to the scan enable of every scan flip-flop and the
# test enable of every clock gate, in the top and in each slice. A pin that no path from
# scan_en reaches fails.
if {$report eq "scan_enable"} {
  set check [expr {$corner eq "SS" ? "max" : "min"}]
  set name [dict get {max setup min hold} $check]
  set details [file rootname $results].paths.rpt
  set pins {}
  foreach cell [get_cells -hierarchical *] {
    set lib_cell [get_lib_cells -quiet -of_objects $cell]
    if {![llength $lib_cell]} continue
    set master [get_property $lib_cell name]
    if {![string match SDF* $master] && ![string match ICG* $master]} continue
    set pin [get_pins -quiet [get_full_name $cell]/SE]
    if {![llength $pin]} { error "flat_timing: [get_full_name $cell] ($master) has no SE pin" }

    # Leave out a test enable tied low, which the clk_reg divider's gate has
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] && [string match TIELO* [get_property [get_lib_cells -of_objects [get_cells -of_objects $driver]] name]]} {
      puts "flat_timing: [get_full_name $pin] is tied low"
      continue
    }
    set level top
    regexp {^(u_slice[0-9]+)/} [get_full_name $cell] -> level
    dict lappend pins $level $pin
  }
  if {[dict size $pins] != [llength $slices] + 1} {
    error "flat_timing: scan enables found in [dict keys $pins], not in the top and every slice"
  }
  set port [get_ports scan_en]
  set channel [open $details w]
  puts $channel "Timing from scan_en with its case analysis removed, mode $mode, corner $corner, [file tail $sdc]"
  close $channel
  foreach level [lsort [dict keys $pins]] {
    set worst ""
    set worst_pin ""
    set unreached {}
    foreach pin [dict get $pins $level] {
      set paths [find_timing_paths -from $port -to $pin -path_delay $check -group_path_count 1]
      if {![llength $paths]} {
        lappend unreached [get_full_name $pin]
        continue
      }
      set slack [get_property [lindex $paths 0] slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_pin [get_full_name $pin]
      }
    }
    set count [llength [dict get $pins $level]]
    row "scan_en_${name}_$level" [format "%s ps at %s" [show $worst] $worst_pin] ">= 0" \
      [expr {$worst ne "" && $worst >= 0}]
    row "scan_en_reached_$level" "[expr {$count - [llength $unreached]}] of $count enables" "all" \
      [expr {![llength $unreached]}]
    if {[llength $unreached]} { puts "flat_timing: not reached from scan_en: [lrange $unreached 0 9]" }
    if {$worst_pin ne ""} {
      report_checks -from $port -to [get_pins $worst_pin] -path_delay $check -format full_clock_expanded \
        -fields {slew capacitance fanout} >> $details
    }
  }
  puts "flat_timing: worst scan_en path of each level in $details"
}

# Top-side share of each slice port group. An input's share is its arrival at
# the first slice pin, an output's is the time from its last slice pin to the
# capture, both counted from the mean clock arrival at that slice's registers,
# as the slice constraints count their budgets.
if {$report eq "budgets"} {
  set text [read [set file [open $sdc]]]
  close $file
  if {![regexp {set_clock_uncertainty -setup ([0-9.]+)} $text -> setup_uncertainty] ||
      ![regexp {set_clock_uncertainty -hold ([0-9.]+)} $text -> hold_uncertainty]} {
    error "flat_timing: no setup and hold uncertainty in [file tail $sdc]"
  }
  set period [get_property [get_clocks clk] period]
  if {$mode eq "func"} {
    set groups {
      desc_in {desc_valid desc_data[*]} desc_out {desc_credit[*] desc_open}
      evt_in {evt_credit} evt_valid_out {evt_valid} evt_data_out {evt_data[*]}
      cfg_in {cfg_ack_delay[*] cfg_cnp_threshold[*] cfg_byte_threshold[*]}
      tick_in {tick} rst_n_in {rst_n}
    }
  } else {
    set groups {scan_in {scan_in[*]} scan_out {scan_out[*]}}
  }
  set check [expr {$corner eq "SS" ? "max" : "min"}]
  set table [file rootname $results].budgets.rpt
  set channel [open $table w]
  puts $channel "group check instance share_ps slack_ps start end"
  set shares {}
  foreach instance $slices {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
      set name [get_full_name $pin]
      if {![string match $instance/* $name]} continue
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_macro]} continue
      if {[string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} continue
      with_output_to_variable arrival { report_arrival -digits 3 $pin }
      if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $arrival -> early late]} {
        set total [expr {$total + ($early + $late) / 2}]
        incr count
      }
    }
    if {!$count} { error "flat_timing: no clock arrival at the registers of $instance" }
    set mean [expr {$total / $count}]
    puts [format "flat_timing: %s mean clock arrival %.1f ps over %d registers" $instance $mean $count]
    foreach {group ports} $groups {
      set pins {}
      foreach port $ports { lappend pins {*}[get_pins -quiet $instance/$port] }
      if {![llength $pins]} { error "flat_timing: no pins $ports on $instance" }
      set ends [find_timing_paths -through $pins -path_delay $check -group_path_count 1]
      if {![llength $ends]} { error "flat_timing: no $check path through $group of $instance" }
      set end [lindex $ends 0]
      set inside {}
      foreach point [get_property $end points] {
        set name [get_full_name [get_property $point pin]]
        if {[string match $instance/* $name]} { lappend inside [get_property $point arrival] }
      }
      if {![llength $inside]} { error "flat_timing: the worst path through $group of $instance stays outside it" }
      set points [get_property $end points]
      set last [lindex $points end]
      if {[string match *_in $group]} {
        set share [expr {[lindex $inside 0] - $mean}]
      } elseif {$check eq "max"} {
        set outside [expr {[get_property $last arrival] - [lindex $inside end]}]
        set share [expr {$period - $setup_uncertainty - ([get_property $last required] - $outside - $mean)}]
      } else {
        set outside [expr {[get_property $last arrival] - [lindex $inside end]}]
        set share [expr {$hold_uncertainty - ([get_property $last required] - $outside - $mean)}]
      }
      set slack [get_property $end slack]
      puts $channel [format "%s %s %s %.1f %.1f %s %s" $group $check $instance $share $slack \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
      dict lappend shares $group [list $share $slack $instance]
    }
  }
  close $channel

  # Keep the worst slice for each group: the largest setup share, the least hold slack
  foreach {group ports} $groups {
    set items [dict get $shares $group]
    if {$check eq "max"} {
      set item [lindex [lsort -real -decreasing -index 0 $items] 0]
    } else {
      set item [lindex [lsort -real -increasing -index 1 $items] 0]
    }
    lassign $item share slack instance
    set name [expr {$check eq "max" ? "share" : "hold"}]
    row "${group}_$name" [format "%.1f share, %.1f slack, %s" $share $slack $instance] "slack >= 0" [expr {$slack >= 0}]
  }
  puts "flat_timing: top-side shares by slice in $table"
}

# Print and keep the rows
set channel [open $results w]
puts [format "%-26s %-6s %-6s %-32s %-8s %s" check mode corner value target result]
foreach item $rows {
  puts [format "%-26s %-6s %-6s %-32s %-8s %s" {*}$item]
  puts $channel [join $item |]
}
close $channel
puts "flat_timing: the SRAM macros have a typical view only, so figures through them are estimates"
if {!$tree && $report eq "timing"} {
  puts "flat_timing: clocks are ideal in these figures, because the layout has no clock tree yet"
} elseif {!$tree} {
  puts "flat_timing: the layout has no clock tree yet, so these arrivals run through unbuffered clock nets and fail"
}
puts "flat_timing: $report, mode $mode, corner $corner: $failures of [llength $rows] rows failed"
if {$failures} { exit 1 }
