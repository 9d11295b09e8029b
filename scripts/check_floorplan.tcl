# Floorplan check

set root [file normalize [file join [file dirname [info script]] ..]]
proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set level [setting FLOORPLAN_LEVEL ack_coalescer]
set def [setting FLOORPLAN_DEF [file join $root build $level 3_place.def]]
set settings [setting FLOORPLAN_SETTINGS [file join $root flow $level setup.tcl]]
set check_scan [setting FLOORPLAN_SCAN 0]

# Targets of the design specification, by level. Pin spans are in um along the
# edge; "spine" is the gap between the inner slices, "south" and "north" the
# corridors, "spine_end" 20 to 60 um from the spine-facing end.
# The slice is held to 54% within 3 points, which covers the buffers that
# placement adds after the floorplan. The spine keeps the plan's 42 um width
# for fewer cells than planned, so it is held to a wider band.
set targets {
  ack_coalescer {
    macros {ack_slice}
    orients {R0 R0 MY MY}
    utilization {spine 54.0 10.0}
    channels {2 10.0 12.0}
    pins {
      bottom spine {desc_valid desc_data[*] desc_ready}
      bottom middle {clk clk_reg_phase rst_n}
      top spine {rec_valid rec_data[*] rec_ready}
      left any {s_axi_* scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
        scan_in[5] scan_in[6] scan_in[7] scan_in[16] scan_out[0] scan_out[1] scan_out[2]
        scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[16]}
      right any {scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
        scan_in[14] scan_in[15] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
        scan_out[12] scan_out[13] scan_out[14] scan_out[15]}
    }
    scan {17 {16}}
  }
  ack_slice {
    macros {fakeram_256x64 fakeram7_256x32}
    orients {}
    utilization {core 54.0 3.0}
    channels {0 0 0}
    pins {
      top spine_end {evt_*}
      bottom middle {clk}
      bottom spine_end {desc_* tick cfg_* rst_n scan_*}
    }
    scan {8 {}}
  }
}
if {![dict exists $targets $level]} { error "unknown level $level" }
set target [dict get $targets $level]

# Read the flow's settings and the layout
source $settings
foreach name {macro_halo min_route_layer max_route_layer supply_pin_layer} {
  if {![info exists $name]} { error "$settings sets no $name" }
}
foreach name {TECH_LEF CELL_LEFS MACRO_LEFS} {
  if {![info exists ::env($name)]} { error "no $name in the environment" }
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $def
set block [ord::get_db_block]
proc um {dbu} { ord::dbu_to_microns $dbu }

set passed 0
set failed 0
proc report {name ok text} {
  if {$ok} { incr ::passed } else { incr ::failed }
  puts [format "%s %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
}
proc box_um {box} { lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { um $v } }
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {max(0.0, min($ax1, $bx1) - max($ax0, $bx0)) * max(0.0, min($ay1, $by1) - max($ay0, $by0))}
}
set die [box_um [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1

# Sort the instances
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} {
    lappend cells $inst
  }
}
set macros [lsort -command {apply {{a b} {
  expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
}}} $macros]

# Macros and orientation
set unplaced [lmap inst [concat $macros $cells] {
  if {[$inst isPlaced]} continue
  $inst getName
}]
report placed [expr {![llength $unplaced]}] "[llength $unplaced] instances unplaced [lrange $unplaced 0 4]"
set masters [lsort -unique [lmap inst $macros { [$inst getMaster] getName }]]
report macros [expr {$masters eq [lsort [dict get $target macros]]}] \
  "[llength $macros] macros of $masters"
set orients [dict get $target orients]
if {$level eq "ack_coalescer"} {
  set found [lmap inst $macros { $inst getOrient }]
  report orientation [expr {$found eq $orients}] "west to east $found, wanted $orients"
} else {
  # Banks in the west column face east (MY), those in the east column face west (R0).
  set middle [expr {($die_x0 + $die_x1) / 2}]
  set wrong {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set want [expr {($x0 + $x1) / 2 < $middle ? "MY" : "R0"}]
    if {[$inst getOrient] ne $want} { lappend wrong "[$inst getName] [$inst getOrient] for $want" }
  }
  report orientation [expr {![llength $wrong]}] "banks facing the middle; wrong: [join $wrong {, }]"
}

# Regions between the slices
set boxes [lmap inst $macros { box_um [$inst getBBox] }]
lassign [dict get $target channels] channel_count channel_width channel_limit
set channels {}
set spine {}
if {$level eq "ack_coalescer" && [llength $boxes] == 4} {
  foreach {a b} {0 1 2 3} {
    lappend channels [list [lindex $boxes $a 2] [lindex $boxes $a 1] [lindex $boxes $b 0] [lindex $boxes $a 3]]
  }
  set spine [list [lindex $boxes 1 2] $die_y0 [lindex $boxes 2 0] $die_y1]
}
if {$channel_count} {
  set widths [lmap box $channels { format %.3f [expr {[lindex $box 2] - [lindex $box 0]}] }]
  set ok [expr {[llength $channels] == $channel_count}]
  foreach width $widths {
    if {abs($width - $channel_width) > 0.1 || $width > $channel_limit} { set ok 0 }
  }
  report channel_width $ok "widths $widths um, planned $channel_width, limit $channel_limit"
}

# Keep-outs: channels and macro halos
lassign $macro_halo halo_x halo_y
if {$halo_y eq ""} { set halo_y $halo_x }
set intruders {}
foreach inst $cells {
  set box [box_um [$inst getBBox]]
  foreach channel $channels {
    if {[overlap $box $channel] > 0} { lappend intruders "[$inst getName] in a channel" }
  }
  foreach macro $boxes {
    lassign $macro x0 y0 x1 y1
    set ring [list [expr {$x0 - $halo_x + 0.001}] [expr {$y0 - $halo_y + 0.001}] \
      [expr {$x1 + $halo_x - 0.001}] [expr {$y1 + $halo_y - 0.001}]]
    if {[overlap $box $ring] > 0} { lappend intruders "[$inst getName] in a halo" }
  }
}
# Global placement leaves cells unlegalized, so keep-outs are judged only on a legal placement
set text "[llength $intruders] cells in channels or halos of $halo_x x $halo_y um [lrange $intruders 0 3]"
if {[setting FLOORPLAN_LEGAL 1]} {
  report keep_outs [expr {![llength $intruders]}] $text
} else {
  puts "NOTE keep_outs: not judged before legalization; $text"
}

# Utilization: standard-cell area over the row area of the region
lassign [dict get $target utilization] region planned tolerance
set area [expr {$region eq "core" ? [box_um [$block getCoreArea]] : $spine}]
if {![llength $area]} {
  report utilization 0 "no $region region to measure"
} else {
  set rows 0.0
  foreach row [$block getRows] { set rows [expr {$rows + [overlap [box_um [$row getBBox]] $area]}] }
  set used 0.0
  foreach inst $cells {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    lassign $area ax0 ay0 ax1 ay1
    if {$x >= $ax0 && $x < $ax1 && $y >= $ay0 && $y < $ay1} {
      set used [expr {$used + ($x1 - $x0) * ($y1 - $y0)}]
    }
  }
  if {$rows <= 0} {
    report utilization 0 "no rows in the $region"
  } else {
    set pct [expr {100.0 * $used / $rows}]
    report utilization [expr {abs($pct - $planned) <= $tolerance}] [format \
      "%s %.1f%% (%.0f of %.0f um2 of rows), planned %.1f%% within %.1f points" \
      $region $pct $used $rows $planned $tolerance]
  }
}

# Pin sides and spans
proc span {name side} {
  global die_x0 die_x1 die_y0 die_y1 spine
  set middle [expr {($die_x0 + $die_x1) / 2}]
  switch $name {
    any { return [expr {$side in {left right} ? [list $die_y0 $die_y1] : [list $die_x0 $die_x1]}] }
    spine { return [list [lindex $spine 0] [lindex $spine 2]] }
    middle { return [list [expr {$middle - 2}] [expr {$middle + 2}]] }
    spine_end { return [list [expr {$die_x1 - 60}] [expr {$die_x1 - 20}]] }
  }
}
set pins {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] { lappend shapes [list [[$shape getTechLayer] getName] [box_um $shape]] }
  }
  dict set pins [$bterm getName] $shapes
}
set misplaced {}
set claimed {}
foreach {side range patterns} [dict get $target pins] {
  lassign [span $range $side] lo hi
  foreach pattern $patterns {
    set matched 0
    foreach name [dict keys $pins] {
      if {![string match [string map {[ \\[ ] \\]} $pattern] $name] || [dict exists $claimed $name]} continue
      dict set claimed $name 1
      incr matched
      set shapes [dict get $pins $name]
      if {![llength $shapes]} { lappend misplaced "$name unplaced"; continue }
      lassign [lindex $shapes 0 1] x0 y0 x1 y1
      set x [expr {($x0 + $x1) / 2}]
      set y [expr {($y0 + $y1) / 2}]
      set at [dict get {left x0 right x1 bottom y0 top y1} $side]
      set edge [dict get {left die_x0 right die_x1 bottom die_y0 top die_y1} $side]
      set along [expr {$side in {left right} ? $y : $x}]
      set inside [expr {$x0 >= $die_x0 && $y0 >= $die_y0 && $x1 <= $die_x1 && $y1 <= $die_y1}]
      if {!$inside || abs([set $at] - [set $edge]) > 0.001 || $along < $lo || $along > $hi} {
        lappend misplaced [format "%s at %.2f %.2f, wanted %s %.1f..%.1f" $name $x $y $side $lo $hi]
      }
    }
    if {!$matched} { lappend misplaced "no port $pattern" }
  }
}
set stray [lmap name [dict keys $pins] { expr {[dict exists $claimed $name] ? [continue] : $name} }]
report pins [expr {![llength $misplaced] && ![llength $stray]}] \
  "[dict size $pins] ports; [llength $misplaced] misplaced [lrange $misplaced 0 3]; without a side: $stray"

# Routing layers in the settings and on the pins. The routed wires are the sign-off's to judge.
proc level_of {name} { [[[ord::get_db] getTech] findLayer $name] getRoutingLevel }
set limits [file join $root signoff $level.limits.toml]
if {![file readable $limits]} {
  report layers 0 "cannot read $limits"
} else {
  set text [read [set file [open $limits]]]
  close $file
  if {![regexp {top_layer\s*=\s*"(\w+)"} $text -> top_layer] ||
      ![regexp {top_supply_layer\s*=\s*"(\w+)"} $text -> top_supply_layer]} {
    report layers 0 "no \[routing\] layers in $limits"
  } else {
    set bad {}
    if {$max_route_layer ne $top_layer} { lappend bad "max_route_layer $max_route_layer for $top_layer" }
    if {$supply_pin_layer ne $top_supply_layer} { lappend bad "supply_pin_layer $supply_pin_layer for $top_supply_layer" }
    dict for {name shapes} $pins {
      foreach shape $shapes {
        if {[level_of [lindex $shape 0]] > [level_of $top_layer]} { lappend bad "$name on [lindex $shape 0]" }
      }
    }
    set supply {}
    foreach bterm [$block getBTerms] {
      if {[[$bterm getNet] getSigType] ni {POWER GROUND}} continue
      foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] { lappend supply [[$shape getTechLayer] getName] }
      }
    }
    set supply [lsort -unique $supply]
    if {$supply ne $top_supply_layer} { lappend bad "supply pins on {$supply}" }
    report layers [expr {![llength $bad]}] \
      "signals $min_route_layer..$top_layer, supply pins on $top_supply_layer; [join $bad {, }]"
  }
}

# Scan chains: from each scan_in port through scan flip-flops (SI to the output)
# and slices (scan_in[n] to scan_out[n]) to a scan_out port
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend found $iterm }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend found $bterm }
  }
  return $found
}
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}
proc is_buffer {master} { regexp {^(BUF|INV|HB|CKINV)} [$master getName] }

# The clock that reaches a pin: the port or register output at the root of its net
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq "NULL"} { return "undriven" }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[is_buffer $master]} {
      set input [lindex [lmap i [$inst getITerms] { expr {[$i isInputSignal] ? $i : [continue]} }] 0]
      set net [$input getNet]
    } elseif {[string match ICG* [$master getName]]} {
      # A gate whose test enable is tied low divides its clock, as clk_reg's does, and roots a
      # clock of its own
      set enable [[$inst findITerm SE] getNet]
      foreach other [expr {$enable eq "NULL" ? {} : [$enable getITerms]}] {
        if {[$other isOutputSignal] && [string match TIELO* [[[$other getInst] getMaster] getName]]} {
          return [$inst getName]
        }
      }
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [$inst getName]
    }
  }
  return "unresolved"
}

proc clock_pin {inst} {
  foreach name {CLK clk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} { return $iterm }
  }
  return NULL
}

# The next chain elements that a net reaches through buffers and inverters
proc chain_stages {net {depth 0}} {
  set found {}
  foreach sink [loads $net] {
    if {[string match *dbBTerm* $sink]} {
      if {[string match scan_out* [$sink getName]]} { lappend found $sink }
      continue
    }
    set inst [$sink getInst]
    set master [$inst getMaster]
    set pin [[$sink getMTerm] getName]
    if {$pin eq "SI" || ([$master isBlock] && [string match scan_in* $pin])} {
      lappend found $sink
    } elseif {[is_buffer $master] && $depth < 16} {
      lappend found {*}[chain_stages [output_of $inst] [expr {$depth + 1}]]
    }
  }
  return $found
}

lassign [dict get $target scan] chain_count reg_chains
if {!$check_scan} {
  puts "NOTE scan: not checked; set FLOORPLAN_SCAN=1 once the chains are stitched"
} else {
  set chains 0
  set faults {}
  for {set index 0} {$index < $chain_count} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL"} { lappend faults "no port scan_in\[$index\]"; continue }
    set net [$port getNet]
    set flops 0
    set roots {}
    set end ""
    for {set step 0} {$step < 100000 && $end eq ""} {incr step} {
      set stages [chain_stages $net]
      if {[llength $stages] != 1} {
        set end "[llength $stages] branches after net [$net getName]"
        break
      }
      set stage [lindex $stages 0]
      if {[string match *dbBTerm* $stage]} { set end [$stage getName]; break }
      set inst [$stage getInst]
      dict set roots [clock_root [clock_pin $inst]] 1
      set pin [[$stage getMTerm] getName]
      if {[regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
        set net [[$inst findITerm "scan_out\[$bit\]"] getNet]
      } else {
        set net [output_of $inst]
        incr flops
      }
    }
    set roots [dict keys $roots]
    set want_reg [expr {$index in $reg_chains}]
    if {$end ne "scan_out\[$index\]"} {
      lappend faults "chain $index ends at {$end}"
    } elseif {[llength $roots] != 1} {
      lappend faults "chain $index crosses clocks {$roots}"
    } elseif {($roots eq "clk") == $want_reg} {
      lappend faults "chain $index is clocked from $roots"
    } else {
      incr chains
      puts "  chain $index: $flops flip-flops of the $level, clock from $roots"
    }
  }
  report scan [expr {$chains == $chain_count && ![llength $faults]}] \
    "$chains of $chain_count chains whole on one clock; [join $faults {, }]"
}

puts "floorplan check of $level: $passed passed, $failed failed"
if {$failed} { exit 1 }
