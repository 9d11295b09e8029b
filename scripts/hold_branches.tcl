# Hold buffers by clock branch

source flow/lib/common.tcl
source flow/lib/stages.tcl

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default ne ""} { return $default }
  error "hold_branches: no $name in the environment"
}
set database [setting HOLD_DB]
set spef [setting HOLD_SPEF]
set sdc [setting HOLD_SDC]
set results [setting HOLD_RESULTS]
foreach path [list $database $spef $sdc] {
  if {![file readable $path]} { error "hold_branches: cannot read $path" }
}
file mkdir [file dirname $results]
set_thread_count [setting THREADS]

# Load the routed level at both corners
read_corner_libraries
read_db $database
set block [ord::get_db_block]
set level [$block getName]
puts "hold_branches: $level from $database"

# Time with scan_en free, as the flow's hold repair did, so that the shift paths into the
# scan inputs are seen too.
set text [read [set channel [open $sdc]]]
close $channel
set count [regsub -all -line {^set_case_analysis [01] \[get_ports scan_en\]\s*$} $text {} text]
if {$count != 1} { error "hold_branches: expected one case analysis on scan_en in $sdc, found $count" }
set flow_sdc [file rootname $results].sdc
set channel [open $flow_sdc w]
puts -nonewline $channel "# Written by scripts/hold_branches.tcl from $sdc, without the case analysis on scan_en\n$text"
close $channel
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
read_spef $spef
puts "hold_branches: timing with the parasitics of $spef"

# Trace the scan-enable tree, as the cell count does
set scan_tree {}
set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL" || [$scan_port getNet] eq "NULL"} { error "hold_branches: no scan_en net in $database" }
set nets [list [$scan_port getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {[[$inst getMaster] isBlock] || ![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} continue
    if {[dict exists $scan_tree [$inst getName]]} continue
    dict set scan_tree [$inst getName] 1
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
    }
  }
}

# Instance names in the database carry escapes that the timer's names do not
proc plain {name} { string map {\\ ""} $name }

# Name the clock gate, the free clock or the port behind a clock pin
proc branch_of {term} {
  set net [$term getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return free }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} { return [plain [$source getName]] }
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} { return [plain [$source getName]] }
    set net [[$source findITerm A] getNet]
  }
  return free
}

# Take the indices out of a name, to group branches of the same kind
proc pattern {name} {
  regsub -all {\[[0-9]+\]} $name {[*]} name
  regsub -all {[0-9]+} $name {N} name
  return $name
}

# Find a register's or macro's clock pin
proc clock_term {inst} {
  foreach name {CLK clk} {
    set term [$inst findITerm $name]
    if {$term ne "NULL"} { return $term }
  }
  return NULL
}

# Find the database pin of a timer pin
proc odb_term {pin} {
  global block
  set name [get_full_name $pin]
  set slash [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} { return NULL }
  return [$inst findITerm [string range $name [expr {$slash + 1}] end]]
}

# Average the early and late clock arrival, or give "" where the clock does not rise
proc mean_arrival {pin corner} {
  set times [clock_arrival $pin $corner]
  if {![llength $times]} { return "" }
  expr {([lindex $times 0] + [lindex $times 1]) / 2.0}
}

# Find the worst hold path at FF through a pin, with its two clock branches and arrivals,
# as a dict that is empty where no path is timed
proc hold_path {through} {
  set paths [find_timing_paths -path_delay min -through $through -scene fast -group_path_count 1]
  if {![llength $paths]} { return {} }
  set path [lindex $paths 0]
  set start [get_property $path startpoint]
  if {[catch {get_property $path endpoint_clock_pin} capture_pin]} { set capture_pin "" }
  set result [dict create start [get_full_name $start] end [get_full_name [get_property $path endpoint]] \
    slack [get_property $path slack] launch_clock [get_name [get_property $path startpoint_clock]] \
    capture_clock [get_name [get_property $path endpoint_clock]]]

  # Add up the delay of the hold buffers on the path, wires into them included
  set padding 0.0
  set buffers 0
  set previous ""
  foreach point [get_property $path points] {
    set arrival [get_property $point arrival]
    set point_name [get_full_name [get_property $point pin]]
    if {$previous ne "" && [regexp {(^|/)hold[0-9]+/[A-Z]+$} $point_name]} {
      set padding [expr {$padding + $arrival - $previous}]
      if {[string match */Y $point_name]} { incr buffers }
    }
    set previous $arrival
  }
  dict set result padding $padding
  dict set result buffers_on_path $buffers

  # Name the launch: a port, a slice, or the clock pin of the register that starts the path
  set inst [expr {[get_ports -quiet [get_full_name $start]] ne "" ? "NULL" : [[odb_term $start] getInst]}]
  if {$inst eq "NULL"} {
    dict set result launch_branch "port [get_full_name $start]"
    foreach corner {fast slow} { dict set result launch_$corner "" }
  } elseif {[[$inst getMaster] isBlock] && ![string match fakeram* [[$inst getMaster] getName]]} {
    # A slice's own tree sits inside its timing view, so its clock pin tells nothing
    dict set result launch_branch "slice [plain [$inst getName]]"
    foreach corner {fast slow} { dict set result launch_$corner "" }
  } else {
    set clock [clock_term $inst]
    if {$clock eq "NULL"} { error "hold_branches: no clock pin on [$inst getName]" }
    dict set result launch_branch [branch_of $clock]
    set sta_pin [get_pins "[plain [$inst getName]]/[[$clock getMTerm] getName]"]
    foreach corner {fast slow} { dict set result launch_$corner [mean_arrival $sta_pin $corner] }
  }

  # Name the capture (a port, a slice, or the endpoint's clock pin), and what the hold check
  # asks beyond that clock
  if {$capture_pin eq "NULL" || $capture_pin eq "" || [get_ports -quiet [dict get $result end]] ne ""} {
    dict set result capture_branch "port [dict get $result end]"
    foreach corner {fast slow} { dict set result capture_$corner "" }
    dict set result need ""
    return $result
  }
  set capture_inst [[odb_term $capture_pin] getInst]
  if {[[$capture_inst getMaster] isBlock] && ![string match fakeram* [[$capture_inst getMaster] getName]]} {
    dict set result capture_branch "slice [plain [$capture_inst getName]]"
    foreach corner {fast slow} { dict set result capture_$corner "" }
    dict set result need ""
  } else {
    dict set result capture_branch [branch_of [odb_term $capture_pin]]
    foreach corner {fast slow} { dict set result capture_$corner [mean_arrival $capture_pin $corner] }
    set late [lindex [clock_arrival $capture_pin fast] 1]
    dict set result need [expr {[get_property $path required] - $late}]
  }
  return $result
}

# Follow a hold buffer's chain through further hold buffers to the pins at its end
proc chain_ends {inst {seen {}}} {
  set ends {}
  foreach out [$inst getITerms] {
    if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
    set net [$out getNet]
    foreach term [$net getBTerms] { lappend ends [list port [$term getName] $inst] }
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set load [$term getInst]
      if {[string match hold* [$load getName]] && [$load getName] ni $seen} {
        lappend seen [$load getName]
        lappend ends {*}[chain_ends $load $seen]
      } else {
        lappend ends [list pin "[plain [$load getName]]/[[$term getMTerm] getName]" $inst]
      }
    }
  }
  return $ends
}

# Class a chain's end as the cell count does
proc end_kind {kind name} {
  global block
  if {$kind eq "port"} { return other }
  set slash [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  set pin [string range $name [expr {$slash + 1}] end]
  set master [$inst getMaster]
  if {[$master isBlock]} { return [expr {[string match fakeram* [$master getName]] ? "sram" : "slice"}] }
  if {[string match SDF* [$master getName]] && $pin eq "SI"} { return si }
  if {[$master isSequential] && $pin eq "D"} { return d }
  return other
}

proc later {a b} {
  if {$a eq "" || $b eq ""} { return 0 }
  expr {$a > $b}
}

# Class a hold path by the pin it ends on and the branches at its two ends
proc path_class {item} {
  set end [dict get $item end]
  set pin [lindex [split $end /] end]
  set launch [dict get $item launch_branch]
  set capture [dict get $item capture_branch]
  set end_master [expr {[string first / $end] < 0 ? "" : [dict get $item end_master]}]
  if {[string match fakeram* $end_master]} {
    switch -glob $pin {
      addr_in* { return sram_address }
      wd_in* { return sram_write_data }
      we_in { return sram_we_in }
      ce_in { return sram_ce_in }
    }
    return other_sram_pin
  }
  if {[string match "slice *" $launch] || [string match "slice *" $capture]} { return slice_ports }
  if {[string match "port *" $launch] || [string match "port *" $capture]} {
    return [expr {$::level eq "ack_slice" ? "slice_ports" : "top_ports"}]
  }
  if {[dict get $item launch_clock] eq "clk" && [dict get $item capture_clock] eq "clk_reg"} {
    return clk_to_clk_reg
  }
  if {[string match SDF* $end_master] && $pin eq "SI"} {
    if {$launch eq $capture} { return [expr {$launch eq "free" ? "scan_free" : "scan_same_gate"}] }
    if {[later [dict get $item launch_fast] [dict get $item capture_fast]]} { return scan_later_to_earlier }
    return scan_earlier_to_later
  }
  if {[string match ICG* $end_master]} { return gate_enable }
  if {$launch ne $capture} {
    if {$launch eq "free"} { return free_to_gate }
    if {$capture eq "free"} { return gate_to_free }
    return gate_to_gate
  }
  if {[string match *DFF* $end_master] || [string match SDF* $end_master]} { return same_branch }
  return other_pin
}

# Class every hold buffer by the worst hold path at FF through the last buffer of its chain
set classes {
  sram_address sram_write_data sram_we_in sram_ce_in other_sram_pin
  scan_later_to_earlier scan_earlier_to_later scan_free scan_same_gate
  clk_to_clk_reg gate_to_free free_to_gate gate_to_gate slice_ports top_ports
  same_branch gate_enable scan_enable_tree other_pin
}
set buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} { lappend buffers $inst }
}
if {![llength $buffers]} { error "hold_branches: no hold buffers in $database" }
puts "hold_branches: [llength $buffers] hold buffers"

set items {}
set paths {}
set done 0
foreach inst $buffers {
  set name [$inst getName]
  set ends [chain_ends $inst]
  if {![llength $ends]} { error "hold_branches: $name is unclassified, its chain drives nothing" }
  set kinds [lsort -unique [lmap end $ends { end_kind [lindex $end 0] [lindex $end 1] }]]
  set kind [expr {[llength $kinds] == 1 ? [lindex $kinds 0] : "other"}]
  if {[dict exists $scan_tree $name]} {
    set item [dict create class scan_enable_tree kind $kind]
  } else {
    # Time through the last buffer before each end; the worst of them decides
    set item {}
    foreach last [lsort -unique [lmap end $ends { lindex $end 2 }]] {
      set pin "[$last getName]/Y"
      if {![dict exists $paths $pin]} { dict set paths $pin [hold_path [get_pins $pin]] }
      set found [dict get $paths $pin]
      if {[dict size $found] && (![dict size $item] || [dict get $found slack] < [dict get $item slack])} {
        set item $found
      }
    }
    # A buffer that no hold path at FF passes cannot be put in a class, so the count stops
    if {![dict size $item]} { error "hold_branches: $name is unclassified, no hold path at FF runs through it" }
    set end [dict get $item end]
    set end_inst [$block findInst [string range $end 0 [expr {[string last / $end] - 1}]]]
    dict set item end_master [expr {$end_inst eq "NULL" ? "" : [[$end_inst getMaster] getName]}]
    dict set item class [path_class $item]
    dict set item kind $kind
  }
  if {[dict get $item class] ni $classes} { error "hold_branches: $name has no class" }
  dict set items $name $item
  incr done
  if {$done % 500 == 0} { puts "hold_branches: $done of [llength $buffers] buffers traced" }
}

proc median {values} {
  set values [lsort -real [lsearch -all -inline -not $values ""]]
  if {![llength $values]} { return "" }
  lindex $values [expr {[llength $values] / 2}]
}
proc show {value} { expr {$value eq "" ? "-" : [format %.1f $value]} }
proc skew {item corner} {
  set launch [dict get $item launch_$corner]
  set capture [dict get $item capture_$corner]
  if {$launch eq "" || $capture eq ""} { return "" }
  expr {$capture - $launch}
}

# Count by class, with the typical skew, need and padding of each
set channel [open $results w]
puts $channel [list level $level [llength $buffers]]
puts ""
puts "hold_branches: $level, hold buffers by class at FF (skew is capture less launch, mean clock arrivals in ps)"
puts [format "  %-22s %7s %9s %9s %8s %8s %8s" class buffers skew_ff skew_ss need_ff slack_ff padding]
set total 0
set class_counts {}
foreach class $classes {
  set members [dict filter $items script {name item} { expr {[dict get $item class] eq $class} }]
  set number [dict size $members]
  incr total $number
  dict set class_counts $class $number
  set figures {}
  foreach figure {skew_ff skew_ss need slack padding} { dict set figures $figure {} }
  dict for {name item} $members {
    if {![dict exists $item slack]} continue
    dict lappend figures skew_ff [skew $item fast]
    dict lappend figures skew_ss [skew $item slow]
    dict lappend figures need [dict get $item need]
    dict lappend figures slack [dict get $item slack]
    dict lappend figures padding [dict get $item padding]
  }
  set medians [lmap figure {skew_ff skew_ss need slack padding} { median [dict get $figures $figure] }]
  puts [format "  %-22s %7d %9s %9s %8s %8s %8s" $class $number {*}[lmap value $medians { show $value }]]
  puts $channel [list class $class $number {*}$medians]
}
puts [format "  %-22s %7d" all $total]
if {$total != [llength $buffers]} { error "hold_branches: the classes hold $total of [llength $buffers] buffers" }

# Compare with the cell count's classes by end pin
puts ""
puts "hold_branches: $level, classes against the cell count's end classes"
set crossing {}
dict for {name item} $items { dict incr crossing "[dict get $item class] [dict get $item kind]" }
foreach key [lsort [dict keys $crossing]] {
  puts [format "  %-22s %-6s %6d" {*}$key [dict get $crossing $key]]
  puts $channel [list kind {*}$key [dict get $crossing $key]]
}

# List the branch pairs of each class, most buffers first
puts ""
puts "hold_branches: $level, branch pairs by class (launch -> capture, median skew at FF and SS)"
foreach class $classes {
  set pairs {}
  dict for {name item} $items {
    if {[dict get $item class] ne $class || ![dict exists $item slack]} continue
    set key "[pattern [dict get $item launch_branch]] -> [pattern [dict get $item capture_branch]]"
    dict lappend pairs $key $item
  }
  set ranked [lsort -integer -decreasing -index 1 [lmap {key members} $pairs { list $key [llength $members] }]]
  foreach entry [lrange $ranked 0 5] {
    lassign $entry key number
    set members [dict get $pairs $key]
    set skew_ff [median [lmap item $members { skew $item fast }]]
    set skew_ss [median [lmap item $members { skew $item slow }]]
    puts [format "  %-22s %5d  %-70s %7s %7s" $class $number $key [show $skew_ff] [show $skew_ss]]
    puts $channel [list pair $class $number $key $skew_ff $skew_ss]
  }
}
close $channel

# Write one line per buffer, for a closer look
set detail [open [file rootname $results].buffers w]
dict for {name item} $items {
  set fields [list $name [dict get $item class] [dict get $item kind]]
  foreach key {start end launch_branch capture_branch launch_fast capture_fast launch_slow capture_slow need slack padding buffers_on_path} {
    lappend fields [expr {[dict exists $item $key] ? [dict get $item $key] : "-"}]
  }
  puts $detail [join $fields |]
}
close $detail

# Time every SRAM input at FF, padded or not, for its launch against the macro's clock
set sram_file [open [file rootname $results].sram w]
set sram_pins 0
set sram_untimed 0
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  foreach term [$inst getITerms] {
    set pin [[$term getMTerm] getName]
    if {![$term isInputSignal] || $pin eq "clk" || [$term getNet] eq "NULL"} continue
    set full "[plain [$inst getName]]/$pin"
    set item [hold_path [get_pins $full]]
    incr sram_pins
    if {![dict size $item]} {
      incr sram_untimed
      puts $sram_file "$full|untimed"
      continue
    }
    set fields [list $full]
    foreach key {start launch_branch capture_branch launch_fast capture_fast launch_slow capture_slow need slack padding buffers_on_path} {
      lappend fields [dict get $item $key]
    }
    puts $sram_file [join $fields |]
  }
}
close $sram_file
puts ""
puts "hold_branches: $sram_pins SRAM inputs, $sram_untimed of them without a hold path, written to [file rootname $results].sram"

# Add the slice copies to the top's count for the whole design
set parts [setting HOLD_PARTS none]
if {$parts ne "none"} {
  set flat $class_counts
  set layout "$level"
  foreach part $parts {
    set part_rows [split [string trim [read_file $part]] \n]
    set part_level [lindex [lindex $part_rows 0] 1]
    set copies 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $part_level} { incr copies }
    }
    if {!$copies} { error "hold_branches: $level places no $part_level" }
    foreach row $part_rows {
      if {[lindex $row 0] ne "class"} continue
      dict incr flat [lindex $row 1] [expr {$copies * [lindex $row 2]}]
    }
    append layout " with $copies x $part_level"
  }
  puts ""
  puts "hold_branches: whole design, $layout"
  set total 0
  dict for {class number} $flat {
    puts [format "  %-22s %7d" $class $number]
    incr total $number
  }
  puts [format "  %-22s %7d" all $total]
}
puts "hold_branches: $level done, rows in $results"
