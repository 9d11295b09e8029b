# ack_coalescer clock tree and timing repair

source flow/lib/common.tcl
source flow/lib/stages.tcl
source flow/ack_coalescer/setup.tcl
source flow/ack_coalescer/regions.tcl
source flow/ack_coalescer/scan_sources.tcl
source flow/ack_coalescer/clock_report.tcl
set_thread_count $::env(THREADS)
load_corner_stage 3_place 0

# Settings of the tool layer
source $::env(PNR_HOOKS)

# Shift-mode budget for scan_en
set_multicycle_path -setup -start $scan_enable_cycles -from [get_ports scan_en]
set_multicycle_path -hold -start [expr {$scan_enable_cycles - 1}] -from [get_ports scan_en]
estimate_parasitics -placement
set scan_sources [scan_sources]

# Find the slices, the slice row and the clock pins
set block [ord::get_db_block]
set slices [slice_names]
set row_y0 [ord::dbu_to_microns [[[$block findInst [lindex $slices 0]] getBBox] yMin]]
set row_y1 [ord::dbu_to_microns [[[$block findInst [lindex $slices 0]] getBBox] yMax]]
set die_w [ord::dbu_to_microns [[$block getDieArea] xMax]]
set die_h [ord::dbu_to_microns [[$block getDieArea] yMax]]
set middle [expr {$die_w / 2}]
set divider [[$block findInst $register_clock_gate] findITerm CLK]
set reg_net [[$divider getInst] findITerm GCLK]
set reg_net [$reg_net getNet]

proc pin_xy {term} {
  lassign [$term getAvgXY] found x y
  list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

# Keep the clock gates as synthesis made them, for the equivalence check
set clock_gates [lmap inst [$block getInsts] {
  expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]
if {[llength $clock_gates]} { set_dont_touch [get_cells $clock_gates] }
puts "clock: [llength $clock_gates] clock gates kept as they are"

# Sort the clk registers
set groups [clock_groups]
dict for {name pins} $groups {
  puts "clock: [llength $pins] registers in the $name group"
}

# The pins on clk that clock a group's registers: a register's own clock pin, or the clock pin of
# the gate in front of it, taken once
proc tap_loads {pins} {
  set block [ord::get_db_block]
  set loads {}
  foreach pin $pins {
    set inst [$block findInst [get_full_name [get_cells -of_objects [get_pins $pin]]]]
    set term [$inst findITerm [get_property [get_pins $pin] lib_pin_name]]
    set net [$term getNet]
    if {[$net getName] ne "clk"} {
      set term [[[$net getFirstOutput] getInst] findITerm CLK]
      if {![string match ICG* [[[$term getInst] getMaster] getName]] || [[$term getNet] getName] ne "clk"} {
        error "clock: $pin is neither on clk nor behind a gate on clk"
      }
    }
    set name [pin_name $term]
    if {[dict exists $::tap_taken $name]} continue
    dict set ::tap_taken $name 1
    lappend loads $name
  }
  return $loads
}
set tap_taken {}

# Move a cell to a place, in the region that holds it or in none
proc place_in_region {inst x y} {
  set block [ord::get_db_block]
  set px [ord::microns_to_dbu $x]
  set py [ord::microns_to_dbu $y]
  set home NULL
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$px >= [$box xMin] && $px < [$box xMax] && $py >= [$box yMin] && $py < [$box yMax]} {
        set home [lindex [$region getGroups] 0]
      }
    }
  }
  if {[$inst getGroup] ne "NULL" && [$inst getGroup] ne $home} {
    [$inst getGroup] removeInst $inst
  }
  if {$home ne "NULL" && [$inst getGroup] eq "NULL"} {
    $home addInst $inst
  }
  $inst setLocation [expr {$px - [[$inst getMaster] getWidth] / 2}] $py
}

# Insert one trunk buffer and return its output net. insert_buffer legalizes the new cell at
# once, and a cell takes the region of its loads or none: a slice's clock driver, with no
# region, landed 67 um from its pin outside the corridor's region. So each trunk cell joins the
# region under the place it was meant for and goes back there for the legalizer.
proc trunk_buffer {cell name x y loads} {
  set block [ord::get_db_block]
  set kept {}
  foreach load $loads {
    set load_inst [$block findInst [file dirname $load]]
    if {$load_inst ne "NULL" && [$load_inst isDoNotTouch]} {
      lappend kept $load_inst
      $load_inst setDoNotTouch 0
    }
  }
  set inst [insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net]
  foreach load_inst $kept { $load_inst setDoNotTouch 1 }
  set inst [$block findInst [get_full_name $inst]]
  place_in_region $inst $x $y
  lappend ::trunk_cells $inst
  [$inst findITerm Y] getNet
}

# Build the trunk. Beside the clk pin, one root buffer feeds each half of the south corridor,
# and others the spine and the divider. Each half ends in a branch buffer below its channel,
# midway between the clock pins of the two slices on that side, so both slices see the same
# cells and wire. Each slice pin has a driver of its own beside it, which keeps its slew low,
# and the taps of the stations beside the outer slices start at the branch.
set trunk_cells {}
set corridor_y [expr {$row_y0 / 2}]
set taps [dict create]
dict set taps spine [trunk_buffer BUFx12f_ASAP7_75t_L clk_spine $middle $corridor_y [tap_loads [dict get $groups spine]]]
dict set taps divider [trunk_buffer BUFx4_ASAP7_75t_L clk_divider $middle [expr {$corridor_y + 2}] \
  [list [pin_name $divider]]]
foreach side {west east} first {0 2} offset {-4 4} {
  set pair [list [lindex $slices $first] [lindex $slices [expr {$first + 1}]]]
  set side_loads {}
  foreach corridor {south north} {
    dict set side_loads $corridor [tap_loads [dict get $groups ${side}_$corridor]]
  }
  set pins [concat [lmap slice $pair { string cat $slice /clk }] \
    [dict get $side_loads south] [dict get $side_loads north]]
  set branch [expr {([lindex [pin_xy [[$block findInst [lindex $pair 0]] findITerm clk]] 0] + \
    [lindex [pin_xy [[$block findInst [lindex $pair 1]] findITerm clk]] 0]) / 2}]
  trunk_buffer $clock_root_buffer clk_${side}_root [expr {$middle + $offset}] 1.0 $pins
  trunk_buffer $clock_root_buffer clk_${side}_branch $branch $corridor_y $pins
  foreach slice $pair {
    lassign [pin_xy [[$block findInst $slice] findITerm clk]] x y
    trunk_buffer BUFx12f_ASAP7_75t_L clk_$slice $x [expr {$row_y0 - 1.0}] [list $slice/clk]
  }
  foreach corridor {south north} dy {-2 2} {
    dict set taps ${side}_$corridor [trunk_buffer BUFx8_ASAP7_75t_L clk_${side}_$corridor $branch \
      [expr {$corridor_y + $dy}] [dict get $side_loads $corridor]]
  }
}
detailed_placement

# Put clk_reg's gate beside its tap at the middle, so that clk_reg's tree starts there as the
# taps of clk do
set reg_gate [$divider getInst]
set reg_tap [dict get $taps divider]
set reg_tap_cell [[$reg_tap getFirstOutput] getInst]
lassign [$reg_tap_cell getLocation] x y
place_in_region $reg_gate [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] + 0.27}]
detailed_placement

# Build the trees below the taps, below each clock gate, and clk_reg's own tree
set tree_nets [list [$reg_net getName]]
foreach name {spine west_south west_north east_south east_north} {
  lappend tree_nets [[dict get $taps $name] getName]
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -clk_nets $tree_nets \
  {*}$cts_options
report_cts -out_file $::env(BUILD_DIR)/reports/4_cts.tree.rpt
adopt_free_cells
detailed_placement
read_tree_constraints

# Shift-mode budget for scan_en, again with the new constraints
set_multicycle_path -setup -start $scan_enable_cycles -from [get_ports scan_en]
set_multicycle_path -hold -start [expr {$scan_enable_cycles - 1}] -from [get_ports scan_en]

# Time the trunk on global routes. The placement estimate read its long wires about 50 ps
# slower than the routes did, and a tree balanced on it put the spine 80 ps after the slices.
# The routes here serve timing alone, so they may overflow; the next stage routes afresh.
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_adjustment
global_route -allow_congestion
estimate_parasitics -global_routing
global_route -start_incremental

proc update_routes {} {
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}

# Offset of a group's mean arrival from its aim, on the mean over the balance corners: the
# slices' flip-flops, or another group's mean less a lead. Wire is a larger share of the
# slices' trunk than of a delay chain, so the trunk is relatively slower at FF.
proc group_gap {pins {reference {}} {lead 0}} {
  set gap 0.0
  foreach corner $::clock_balance_corners {
    set aim [expr {[llength $reference] ? [mean_arrival $reference $corner] - $lead : [slice_flops $corner]}]
    set gap [expr {$gap + ($aim - [mean_arrival $pins $corner]) / [llength $::clock_balance_corners]}]
  }
  return $gap
}

# Raise each clock gate up its tree, one buffer at a time and no further than its tap, until its
# flip-flops come before the free ones of their group, and then delay it by whole cells. The
# tree builder does not balance a gated branch, and a gate hung at the leaves clocked its
# station's flip-flops up to 141 ps after the rest.
set tap_corners $clock_balance_corners
set clock_balance_corners $gate_balance_corners
set gate_groups [gate_groups]
foreach gate [lmap name [dict keys $gate_groups] { $block findInst $name }] {
  lassign [dict get $gate_groups [$gate getName]] flops peers
  set clock [$gate findITerm CLK]
  set late [expr {-[group_gap $flops $peers]}]
  set before $late
  set steps 0
  while {$late > 0} {
    set driver [[$clock getNet] getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]] ||
        [$driver getInst] in $trunk_cells || [string match u_clk_div.* [[$driver getInst] getName]]} break
    move_gate $gate [[[$driver getInst] findITerm A] getNet]
    update_routes
    set late [expr {-[group_gap $flops $peers]}]
    incr steps
  }

  # Bring a gate that went early back by delay cells in front of its clock pin
  set added 0
  while {$late < 0} {
    set net [$clock getNet]
    lassign [$gate getLocation] x y
    $gate setDoNotTouch 0
    set cell [insert_buffer -buffer_cell $clock_delay_cell -load_pins [list [pin_name $clock]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name gate_delay -net_name gate_delay_net]
    $gate setDoNotTouch 1
    set cell [$block findInst [get_full_name $cell]]
    update_routes
    set now [expr {-[group_gap $flops $peers]}]
    if {abs($now) >= abs($late)} {
      set inner [$clock getNet]
      move_gate $gate $net
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $inner
      update_routes
      break
    }
    set_dont_touch [get_cells [$cell getName]]
    lappend trunk_cells $cell
    set late $now
    incr added
  }
  puts [format "clock: gate %s up %d buffers and behind %d delay cells, its %d flip-flops %.1f ps after their group, %.1f before" \
    [$gate getName] $steps $added [llength $flops] $late $before]

  # A gate that reached its tap and is still late holds back the tap's other loads instead, by
  # delay cells in front of them, where these clock fewer flip-flops than the gate. The
  # corridors' event stations gate 62 of their 64.
  set delays 0
  while {$late > $peer_delay_from} {
    set net [$clock getNet]
    set others {}
    set held 0
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {![$term isInputSignal] || [string match ICG* [[$inst getMaster] getName]]} continue
      lappend others [pin_name $term]
      incr held [expr {[[$inst getMaster] isSequential] ? 1 : [llength [flops_below [[$inst findITerm Y] getNet]]]}]
    }
    set driver [$net getFirstOutput]
    if {![llength $others] || $held > [llength $flops] || $driver eq "NULL" || [$driver getInst] ni $trunk_cells} break
    set kept {}
    foreach load $others {
      set load_inst [$block findInst [file dirname $load]]
      if {[$load_inst isDoNotTouch]} {
        lappend kept $load_inst
        $load_inst setDoNotTouch 0
      }
    }
    lassign [$gate getLocation] x y
    set cell [insert_buffer -buffer_cell $clock_delay_cell -load_pins $others \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name peer_delay -net_name peer_delay_net]
    foreach load_inst $kept { $load_inst setDoNotTouch 1 }
    set cell [$block findInst [get_full_name $cell]]
    set_dont_touch [get_cells [$cell getName]]
    lappend trunk_cells $cell
    update_routes
    set now [expr {-[group_gap $flops $peers]}]
    incr delays
    set late $now
  }
  if {$delays} {
    puts [format "clock: %d delay cells before the rest of the tap of %s, its flip-flops now %.1f ps after their group" \
      $delays [$gate getName] $late]
  }
}

set clock_balance_corners $tap_corners

# Delay each group's tap until its registers sit on the slices' flip-flops, and clk_reg's
# registers register_clock_offset ps after the spine's. The delay cells go in front of the tap's
# driver, which keeps driving the tree: a delay cell after it drove the spine's tree and the
# gates hung on the tap at a slew of 305 ps. clk_reg's tap hangs from the spine's
# chain, as far along as it stays early, so that clk and clk_reg share most of their clock path
# and timing between them loses less to derates.
set delay_cell $clock_delay_cell
set spine_chain {}
foreach name {spine west_south west_north east_south east_north divider} {
  set pins [expr {$name eq "divider" ? [register_flops] : [dict get $groups $name]}]
  set reference [expr {$name eq "divider" ? [dict get $groups spine] : {}}]
  set lead [expr {$name eq "divider" ? -$register_clock_offset : 0}]
  if {$name eq "divider"} { set clock_balance_corners $register_balance_corners }
  set net [dict get $taps $name]
  set driver [lindex [lmap term [$net getITerms] { expr {[$term isOutputSignal] ? [$term getInst] : [continue]} }] 0]
  if {$name eq "divider"} {
    set input [$driver findITerm A]
    set start [$input getNet]
    foreach node $spine_chain {
      $input disconnect
      $input connect $node
      update_routes
      if {[group_gap $pins $reference $lead] < 0} {
        $input disconnect
        $input connect $start
        break
      }
      set start $node
    }
    update_routes
    puts "clock: the divider's tap hangs from [$start getName]"
  }
  lassign [$driver getLocation] x y
  set count 0
  while {1} {
    set gap [group_gap $pins $reference $lead]
    if {$count > 0 && $gap < $step / 2} break
    if {$count == 0 && $gap <= 0} break
    set net [trunk_buffer $delay_cell clk_${name}_delay [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
      [list [pin_name [$driver findITerm A]]]]
    if {$name eq "spine"} { lappend spine_chain $net }
    incr count
    update_routes
    set step [expr {$gap - [group_gap $pins $reference $lead]}]
    if {$step <= 0} {
      error "clock: a delay cell on the $name tap gained nothing"
    }
  }
  if {$name eq "spine"} { lappend spine_chain [dict get $taps spine] }
  set clock_balance_corners $tap_corners
  puts [format "clock: %s tap, %d delay cells, %.1f ps before its aim at %s" \
    $name $count [group_gap $pins $reference $lead] [join $::clock_balance_corners " and "]]
}
# Keep the trunk as built
foreach inst $trunk_cells {
  set_dont_touch [get_cells [$inst getName]]
}
adopt_free_cells
detailed_placement
update_routes

# Time against the built tree
report_clock_tree 4_cts.built
report_slice_clocks 4_cts.built
puts "clock: before repair, setup [worst_slack -max] ps, hold [worst_slack -min] ps"

# Repair setup at SS, then hold at SS and FF
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $early_hold_margin
adopt_free_cells
detailed_placement
global_route -end_incremental
check_placement -verbose

# Report and save
estimate_parasitics -global_routing
global_connect
check_supplies
check_scan_sources $scan_sources
report_clock_tree 4_cts
report_slice_clocks 4_cts
report_stage 4_cts
save_stage 4_cts
