# ack_coalescer floorplan

source flow/lib/common.tcl
source flow/ack_coalescer/setup.tcl
set_thread_count $::env(THREADS)

# Read the netlist
read_views
read_verilog $::env(NETLIST)
link_design ack_coalescer
read_constraints $::env(SDC)

set block [ord::get_db_block]
proc um {dbu} { ord::dbu_to_microns $dbu }
proc box_um {box} { lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { um $v } }
proc plain_name {inst} { string map {\\ ""} [$inst getName] }

# Swap in scan flops, all but the clk_reg divider
source scripts/scan_swap.tcl

# Size the die from the slice outline
set master [[ord::get_db] findMaster ack_slice]
set slice_w [um [$master getWidth]]
set slice_h [um [$master getHeight]]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set row_h [um [$site getHeight]]

# Round the corridors to whole rows so that the slices start on a row edge.
# The core stands back from the die so that no supply wire but the M9 straps
# reaches the die edge and becomes a pin.
set corridor [expr {round(($corridor_height - $core_margin) / $row_h) * $row_h}]
set slice_y [expr {$core_margin + $corridor}]
set slice_x [list $edge_margin [expr {$edge_margin + $slice_w + $channel_width}]]
set spine_x0 [expr {[lindex $slice_x 1] + $slice_w}]
lappend slice_x [expr {$spine_x0 + $spine_width}]
lappend slice_x [expr {[lindex $slice_x 2] + $slice_w + $channel_width}]
set die_w [expr {[lindex $slice_x 3] + $slice_w + $edge_margin}]
set core_h [expr {ceil((2 * $corridor + $slice_h) / $row_h - 1e-6) * $row_h}]
set die_h [expr {$core_h + 2 * $core_margin}]

# Make the die and rows
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $core_margin $core_margin [expr {$die_w - $core_margin}] [expr {$die_h - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Place the slices west to east
set slices [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "ack_slice" ? [$inst getName] : [continue]}
}]]
if {[llength $slices] != 4} {
  error "floorplan: expected four slices, found $slices"
}
set slice_boxes {}
foreach name $slices x $slice_x orient $slice_orients {
  place_macro -macro_name $name -location [list $x $slice_y] -orientation $orient
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  lappend slice_boxes [box_um [$inst getBBox]]
}

# Take the spine and the channels from where the slices landed on their tracks
set spine_x0 [lindex $slice_boxes 1 2]
set spine_x1 [lindex $slice_boxes 2 0]
set row_y0 [lindex $slice_boxes 0 1]
set row_y1 [lindex $slice_boxes 0 3]
set channels [list [list [lindex $slice_boxes 0 2] [lindex $slice_boxes 1 0]] \
  [list [lindex $slice_boxes 2 2] [lindex $slice_boxes 3 0]]]
puts [format "floorplan: die %.3f x %.3f, slices %.3f x %.3f, spine x %.3f to %.3f, slice row y %.3f to %.3f" \
  $die_w $die_h $slice_w $slice_h $spine_x0 $spine_x1 $row_y0 $row_y1]

# Cut rows under the halos and add taps
lassign $macro_halo halo_x halo_y
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width $row_min_width

# Block the channels
foreach channel $channels {
  lassign $channel x0 x1
  create_blockage -region [list $x0 $row_y0 $x1 $row_y1]
}

# Keep each group of cells in its own region
proc fence {name box insts} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap v $box { ord::microns_to_dbu $v }]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts "floorplan: region $name holds [llength $insts] cells"
}

# Gates whose loads all lie in the set, or whose drivers all do, belong with it:
# the reset gate of a valid bit, or the inverter after a flop's QN.
proc with_near_logic {insts macro} {
  set members [dict create $macro 1]
  foreach inst $insts {
    dict set members $inst 1
  }
  for {set round 0} {$round < 3} {incr round} {
    set added {}
    foreach inst [dict keys $members] {
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
        foreach other [$net getITerms] {
          set cell [$other getInst]
          set master [$cell getMaster]
          if {[dict exists $members $cell] || [$master isSequential] || [$master isBlock] ||
              [$master getType] ne "CORE"} continue
          set loads {}
          set drivers {}
          foreach pin [$cell getITerms] {
            set pin_net [$pin getNet]
            if {$pin_net eq "NULL" || [$pin_net getSigType] ne "SIGNAL"} continue
            foreach far [$pin_net getITerms] {
              if {[$far getInst] eq $cell} continue
              if {[$pin isOutputSignal] && [$far isInputSignal]} { lappend loads [$far getInst] }
              if {[$pin isInputSignal] && [$far isOutputSignal]} { lappend drivers [$far getInst] }
            }
            if {[llength [$pin_net getBTerms]]} { lappend loads port; lappend drivers port }
          }
          set inside 1
          foreach load $loads {
            if {![dict exists $members $load]} { set inside 0 }
          }
          set fed 1
          foreach driver $drivers {
            if {$driver eq $macro || ![dict exists $members $driver]} { set fed 0 }
          }
          if {($inside && [llength $loads]) || ($fed && [llength $drivers])} { lappend added $cell }
        }
      }
    }
    if {![llength $added]} break
    foreach cell $added {
      dict set members $cell 1
    }
  }
  dict unset members $macro
  dict keys $members
}

# Put the outer slices' corridor stations, and the gates around them, beside their slice
set stations [dict create]
foreach {index side patterns} $corridor_stations {
  lassign [lindex $slice_boxes $index] x0 y0 x1 y1
  set box [expr {$side eq "south" ? [list $x0 $core_margin $x1 $y0] :
    [list $x0 $y1 $x1 [expr {$die_h - $core_margin}]]}]
  set insts {}
  foreach pattern $patterns {
    set found [lmap inst [$block getInsts] {
      expr {[string match $pattern [plain_name $inst]] ? $inst : [continue]}
    }]
    if {![llength $found]} {
      error "floorplan: no station matches $pattern"
    }
    lappend insts {*}$found
  }
  set insts [with_near_logic $insts [$block findInst [lindex $slices $index]]]
  set insts [lmap inst $insts { expr {[dict exists $stations $inst] ? [continue] : $inst} }]
  foreach inst $insts {
    dict set stations $inst 1
  }
  fence corridor${index}_$side $box $insts
}

# Put the rest of the top's logic in the spine
set spine_cells [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [dict exists $stations $inst]} continue
  set inst
}]
fence spine [list $spine_x0 $core_margin $spine_x1 [expr {$die_h - $core_margin}]] $spine_cells

# Build the power grid: rails, M7 straps outside the slices, and the M8 and M9
# mesh whose M9 straps are the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

# Centre the M7 straps on the spine, whose rails are fed from them alone. A strap that
# lands on a slice edge is dropped, and a pitch that starts at the core edge left the
# east 10 um of the spine's VDD rails fed from one end.
lassign $m7_straps width pitch
set step [expr {$pitch / 2}]
set spine_start [expr {$spine_x0 + fmod($spine_x1 - $spine_x0, $step) / 2}]
add_pdn_stripe -grid core -layer M7 -width $width -pitch $pitch \
  -offset [expr {fmod($spine_start - $core_margin, $pitch)}]
foreach {layer straps} [list M8 $m8_straps M9 $m9_straps] {
  lassign $straps width pitch
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset [expr {$pitch / 4}]
}
# Give the vias through V6 and V8 a wider cut pitch than the via rules, whose
# arrays break the V6 and V8 spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Give each slice its own M7 straps, with the cluster in its middle halfway between
# two of the regular ones. Offsets count from the slice's west edge.
define_pdn_grid -name slices -macro -cells ack_slice -voltage_domains CORE
lassign $slice_m7_straps width pitch
add_pdn_stripe -grid slices -layer M7 -width $width -pitch $pitch \
  -offset [expr {fmod($slice_w / 2 - $pitch / 4, $pitch / 2)}]
lassign $slice_m7_cluster width pitch count
add_pdn_stripe -grid slices -layer M7 -width $width -pitch $pitch -number_of_straps $count \
  -offset [expr {$slice_w / 2 - ($count - 0.5) * $pitch / 2}]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}
pdngen

# Place the pins
proc stretch {edge where} {
  global spine_x0 spine_x1 row_y0 row_y1 die_h
  switch $where {
    spine { return "$edge:$spine_x0-$spine_x1" }
    south { return "$edge:0-$row_y0" }
    north { return "$edge:$row_y1-$die_h" }
  }
}
foreach {edge where patterns} $pin_sides {
  set_io_pin_constraint -pin_names [get_ports $patterns] -region [stretch $edge $where]
}
set middle [expr {$die_w / 2}]
foreach name $middle_pins offset {0 1 -1} {
  place_pin -pin_name $name -layer $pin_ver_layer -location [list [expr {$middle + $offset}] 0] \
    -force_to_die_boundary
}
place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layer -min_distance 2 -min_distance_in_tracks

set_routing_layers -signal $min_route_layer-$max_route_layer

# Check and save
check_macros [lindex $macro_halo 0]
check_supplies
check_constraints 2_floorplan
save_stage 2_floorplan
