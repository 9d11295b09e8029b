# Flow procedures shared by the levels

proc read_views {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_libraries
}

proc read_libraries {} {
  foreach lib [concat $::env(LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
  set_dont_use $::env(DONT_USE)
}

# Read the SDC into a log of its own and stop on any object that it fails to find,
# because the timer only warns about those.
proc read_constraints {sdc} {
  set log $::env(BUILD_DIR)/logs/read_sdc.[file rootname [file tail $sdc]].[pid].log
  log_begin $log
  read_sdc $sdc
  log_end
  fail_on_warnings $log "constraints $sdc"
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc fail_on_warnings {log what} {
  set found {}
  foreach line [split [read_file $log] \n] {
    if {[regexp {^\[?(WARNING|ERROR|Warning|Error)} $line]} {
      lappend found $line
    }
  }
  if {[llength $found]} {
    error "$what: [llength $found] warnings, first: [lindex $found 0]"
  }
}

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc load_stage {name} {
  read_libraries
  read_db $::env(BUILD_DIR)/$name.odb
  read_constraints $::env(SDC)
}

proc save_stage {name} {
  set base $::env(BUILD_DIR)/$name
  write_db $base.odb
  write_def $base.def
  puts "flow: wrote $base.odb and $base.def"
}

# check_setup prints nothing when the constraints cover every path.
proc check_constraints {stage} {
  set log $::env(BUILD_DIR)/logs/$stage.check_setup.log
  log_begin $log
  check_setup -verbose
  log_end
  fail_on_warnings $log "check_setup at $stage"
  puts "flow: check_setup clean at $stage"
}

# Unplaced cells sit off the rails, so the grid itself is checked only on legal placements.
proc check_supplies {{grid 1}} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} continue
      set net [[$inst getITerm $mterm] getNet]
      if {$net eq "NULL" || [$net getSigType] ne [$mterm getSigType]} {
        lappend open "[$inst getName]/[$mterm getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins unconnected, first: [lrange $open 0 4]"
  }
  if {$grid} {
    foreach net {VDD VSS} {
      check_power_grid -net $net
    }
  }
  puts "flow: every supply pin connected"
}

# A macro must be fixed, inside the core, on the manufacturing grid, and clear of
# every other macro's halo.
proc check_macros {halo} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      lappend faults "$name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name leaves the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    set margin [ord::microns_to_dbu $halo]
    foreach {other lx ly ux uy} $boxes {
      if {[$box xMin] < $ux + $margin && [$box xMax] + $margin > $lx &&
          [$box yMin] < $uy + $margin && [$box yMax] + $margin > $ly} {
        lappend faults "$name is inside the halo of $other"
      }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  if {![llength $boxes]} {
    lappend faults "no macro found"
  }
  if {[llength $faults]} {
    error "illegal macros: [join $faults {; }]"
  }
  puts "flow: [expr {[llength $boxes] / 5}] macros legal"
}

proc report_stage {stage} {
  set report $::env(BUILD_DIR)/reports/$stage.rpt
  set block [ord::get_db_block]
  set cells 0
  set taps 0
  set area 0.0
  set tap_area 0.0
  set by_vt [dict create R 0 L 0 SL 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master getType] eq "CORE_WELLTAP"} {
      incr taps
      set tap_area [expr {$tap_area + $size}]
      continue
    }
    incr cells
    set area [expr {$area + $size}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      dict incr by_vt $vt
    }
  }
  set channel [open $report w]
  puts $channel "stage $stage"
  puts $channel [format "cells %d (RVT %d, LVT %d, SLVT %d), taps %d" $cells \
    [dict get $by_vt R] [dict get $by_vt L] [dict get $by_vt SL] $taps]
  puts $channel [format "slvt_pct %.1f" [expr {100.0 * [dict get $by_vt SL] / max($cells, 1)}]]
  puts $channel [format "cell_area_um2 %.1f" $area]
  puts $channel [format "tap_area_um2 %.1f" $tap_area]
  puts $channel [format "row_area_um2 %.1f" [row_area]]
  puts $channel [format "row_utilization_pct %.1f" [expr {100.0 * ($area + $tap_area) / [row_area]}]]
  puts $channel [format "core_utilization_pct %.1f" [core_utilization]]
  puts $channel [format "setup_wns_ps %.1f" [worst_slack -max]]
  puts $channel [format "setup_tns_ps %.1f" [total_negative_slack -max]]
  puts $channel [format "hold_wns_ps %.1f" [worst_slack -min]]
  close $channel
  puts [read_file $report]
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(BUILD_DIR)/reports/$stage.paths.rpt
}

# Cells, taps and macros over the core
proc core_utilization {} {
  set block [ord::get_db_block]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set core [$block getCoreArea]
  expr {100.0 * $area / ([ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]])}
}

# Rows left after the macros and their halos have cut them
proc row_area {} {
  set area 0.0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set area [expr {$area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
  }
  return $area
}

# Follow a net back through buffers and inverters to its source: {port|pin object inversions}
proc trace_source {net} {
  set inversions 0
  while {1} {
    if {$net eq "NULL"} {
      return [list none "" $inversions]
    }
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        return [list port $term $inversions]
      }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq ""} {
      return [list none "" $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB|CKINV)} $master]} {
      return [list pin $driver $inversions]
    }
    if {[regexp {^(CK)?INV} $master]} { incr inversions }
    set net ""
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} { set net [$term getNet] }
    }
  }
}

# Every scan flop must sit on exactly one chain from scan_in[i] to scan_out[i], and every
# test enable must reach scan_en uninverted.
proc check_scan {stage} {
  set block [ord::get_db_block]
  set faults {}
  set next {}
  set flops {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master] && ![string match ICG* $master]} continue
    lassign [trace_source [[$inst findITerm SE] getNet]] kind source inversions
    set plain [string map {\\ ""} [$inst getName]]
    set excluded [expr {[info exists ::scan_exclude] && [llength [lmap pattern $::scan_exclude {
      expr {[string match $pattern $plain] ? 1 : [continue]} }]]}]
    if {$excluded} {
      if {$kind ne "pin" || ![string match TIELO* [[[$source getInst] getMaster] getName]]} {
        lappend faults "[$inst getName]/SE is not tied low"
      }
    } elseif {$kind ne "port" || [$source getName] ne "scan_en" || $inversions % 2} {
      lappend faults "[$inst getName]/SE is not driven by scan_en"
    }
    if {![string match SDF* $master]} continue
    lappend flops [$inst getName]
    lassign [trace_source [[$inst findITerm SI] getNet]] kind source inversions
    switch $kind {
      port { set from [$source getName] }
      pin { set from [[$source getInst] getName] }
      default { set from "" }
    }
    if {$from eq "" || ($kind eq "pin" && [[$source getMTerm] getName] ne "QN")} {
      lappend faults "[$inst getName]/SI has no scan source"
      continue
    }
    if {[dict exists $next $from]} {
      lappend faults "$from feeds two shift inputs"
    }
    dict set next $from [list [$inst getName] $inversions]
  }
  set ends {}
  foreach term [$block getBTerms] {
    if {![regexp {^scan_out\[([0-9]+)\]$} [$term getName] -> index]} continue
    lassign [trace_source [$term getNet]] kind source inversions
    if {$kind ne "pin" || [[$source getMTerm] getName] ne "QN"} {
      lappend faults "[$term getName] is not driven by a scan flop"
      continue
    }
    dict set ends [[$source getInst] getName] [list $index $inversions]
  }

  set visited 0
  set lines {}
  foreach term [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$term getName] -> index]} continue
    set node [$term getName]
    set length 0
    set inversions 0
    while {[dict exists $next $node]} {
      lassign [dict get $next $node] node extra
      incr length
      incr inversions [expr {$extra + 1}]
      if {$length > [llength $flops]} {
        lappend faults "chain $index loops"
        break
      }
    }
    if {![dict exists $ends $node] || [lindex [dict get $ends $node] 0] != $index} {
      lappend faults "chain $index does not end on scan_out\[$index\]"
    } else {
      incr inversions [lindex [dict get $ends $node] 1]
    }
    incr visited $length
    lappend lines [format "%d %d %s" $index $length [expr {$inversions % 2 ? "inverted" : "true"}]]
  }
  if {$visited != [llength $flops]} {
    lappend faults "the chains hold $visited of [llength $flops] scan flops"
  }
  if {[llength $faults]} {
    error "scan at $stage: [llength $faults] faults, first: [lrange $faults 0 4]"
  }
  set channel [open $::env(BUILD_DIR)/reports/$stage.scan.rpt w]
  puts $channel "chain length polarity"
  puts $channel [join [lsort -integer -index 0 $lines] \n]
  close $channel
  puts "flow: [llength $lines] scan chains traced at $stage, [llength $flops] flops"
}

# How far each macro's read data travels to the registers that take it, through buffers and
# at most one gate (the enable of a read data register)
proc report_macro_readers {stage} {
  set block [ord::get_db_block]
  set channel [open $::env(BUILD_DIR)/reports/$stage.macros.rpt w]
  puts $channel "macro registers mean_um max_um"
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set distances {}
    foreach term [$inst getITerms] {
      if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
      lassign [$term getAvgXY] found x y
      set reached {}
      set nets [list [list [$term getNet] 0]]
      while {[llength $nets]} {
        set nets [lassign $nets item]
        lassign $item net depth
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} continue
          set reader [$load getInst]
          set master [$reader getMaster]
          if {[$master isBlock]} continue
          if {[$master isSequential]} {
            if {[[$load getMTerm] getName] ne "D" || [dict exists $reached [$reader getName]]} continue
            dict set reached [$reader getName] 1
            lassign [$reader getLocation] rx ry
            lappend distances [ord::dbu_to_microns [expr {abs($rx - $x) + abs($ry - $y)}]]
            continue
          }
          set step [expr {[regexp {^(BUF|INV|HB|CKINV)} [$master getName]] ? 0 : 1}]
          if {$depth + $step > 1} continue
          foreach out [$reader getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend nets [list [$out getNet] [expr {$depth + $step}]]
            }
          }
        }
      }
    }
    set count [llength $distances]
    if {$count} {
      puts $channel [format "%s %d %.1f %.1f" [$inst getName] $count \
        [expr {[tcl::mathop::+ {*}$distances] / $count}] [tcl::mathfunc::max {*}$distances]]
    } else {
      puts $channel [format "%s 0 - -" [$inst getName]]
    }
  }
  close $channel
  puts [read_file $::env(BUILD_DIR)/reports/$stage.macros.rpt]
}

# Extract a routed DEF in OpenROAD with the kit's rules, the extractor that sign-off reads the
# wires with. The technology LEF gives the cuts no resistance, so take it from setRC.tcl.
proc extract_with_kit_rules {def spef} {
  foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_def $def

  # Set the via resistances
  set tech [ord::get_db_tech]
  foreach line [split [read_file $::env(PLATFORM_DIR)/setRC.tcl] \n] {
    if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kilohms]} {
      [$tech findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    }
  }

  define_process_corner -ext_model_index 0 kit
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  puts "extract_with_kit_rules: wrote $spef"
}

# Write the loaded layout as DEF and extract it in a separate OpenROAD session with the kit's
# rules. The router's own extraction gave long wires 13 to 16% less capacitance than sign-off's
# and spread their coupling along the wire, and read a top port path 16 ps kinder in run SO8.
proc write_kit_spef {spef} {
  set def [file rootname $spef].extract.def
  write_def $def
  file delete $spef
  exec openroad -no_splash -threads $::env(THREADS) -exit \
    << "source flow/lib/common.tcl\nextract_with_kit_rules $def $spef" >@ stdout 2>@ stderr
  file delete $def
  if {![file exists $spef]} {
    error "write_kit_spef: the extraction wrote no $spef"
  }
}
