# ack_slice floorplan

source flow/lib/common.tcl
source flow/ack_slice/setup.tcl
set_thread_count $::env(THREADS)

# Read the netlist
read_views
read_verilog $::env(NETLIST)
link_design ack_slice
read_constraints $::env(SDC)

# Size the die
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Find the banks by the index in their path, and the wheel
set banks {}
set wheel ""
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    fakeram_256x64 {
      if {![regexp {g_bank\\?\[([0-3])\\?\]} $name -> index]} {
        error "floorplan: bank macro $name has no bank index in its path"
      }
      dict set banks $index $inst
    }
    fakeram7_256x32 { set wheel $inst }
  }
}
if {[dict size $banks] != 4 || $wheel eq ""} {
  error "floorplan: expected four banks and a wheel, found [dict size $banks] banks"
}

# Put a macro's M4 pins on tracks: its origin goes on the 48 nm grid
proc on_tracks {y} {
  expr {round(ceil($y / 0.048 - 1e-6)) * 0.048}
}
proc size_of {inst} {
  set master [$inst getMaster]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# Place banks 0 and 1 on the west edge facing east, 2 and 3 on the east edge facing west
lassign [size_of [dict get $banks 0]] bank_width bank_height
set low [on_tracks $core_bottom]
set high [on_tracks [expr {$low + $bank_height + 2 * $macro_halo}]]
set east [expr {$core_right - $bank_width}]
foreach {index x y orient} [list 0 $core_left $low MY 1 $core_left $high MY 2 $east $low R0 3 $east $high R0] {
  place_macro -macro_name [[dict get $banks $index] getName] -location [list $x $y] -orientation $orient -exact
}

# Place the wheel at the north edge between the columns, facing east
lassign [size_of $wheel] wheel_width wheel_height
set wheel_y [expr {[on_tracks [expr {$core_top - $wheel_height}]] - 0.048}]
place_macro -macro_name [$wheel getName] -location [list $wheel_x $wheel_y] -orientation MY -exact

# Cut rows under the halos and add taps
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# Place the pins in bus order: events north, descriptors nearest the spine on the south
proc bus {names} {
  set ports {}
  foreach name $names {
    set bits [get_ports -quiet "${name}\[*\]"]
    if {![llength $bits]} {
      set bits [get_ports $name]
    }
    set ports [concat $ports [lsort -dictionary [lmap bit $bits { get_property $bit name }]]]
  }
  return $ports
}
set split [expr {$die_width - ($pin_near + $pin_far) / 2}]
set middle [expr {$die_width / 2}]
set_io_pin_constraint -region top:[expr {$die_width - $pin_far}]-[expr {$die_width - $pin_near}] \
  -pin_names [bus {evt_credit evt_valid evt_data}] -group -order
set_io_pin_constraint -region bottom:$split-[expr {$die_width - $pin_near}] \
  -pin_names [bus {desc_valid desc_data desc_credit desc_open}] -group -order
set_io_pin_constraint -region bottom:[expr {$die_width - $pin_far}]-$split \
  -pin_names [bus {rst_n tick cfg_ack_delay cfg_cnp_threshold cfg_byte_threshold scan_en scan_in scan_out}] -group -order
set_io_pin_constraint -region bottom:[expr {$middle - 0.2}]-[expr {$middle + 0.2}] -pin_names clk
place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance 0.192

# Build the power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
define_pdn_grid -name macros -macro -default -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}
pdngen

# Swap in scan flops
source scripts/scan_swap.tcl
global_connect

# Check and save
check_macros $macro_halo
check_supplies
check_constraints 2_floorplan
report_stage 2_floorplan
save_stage 2_floorplan
