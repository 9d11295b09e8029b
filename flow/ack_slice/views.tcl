# Slice views for one corner

source flow/lib/common.tcl
set_thread_count $::env(THREADS)
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
file mkdir $views

# Read the cells and SRAMs of this corner and the placed slice. Each corner has
# a session of its own: with several loaded, every view takes the slow corner's
# clock-to-output.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(LIBS) $::env(MACRO_LIBS)] {
  read_liberty [string map [list _SS_ _${corner}_] $lib]
}
set_dont_use $::env(DONT_USE)
read_db $::env(SLICE_DB)

# Find whether the database has its clock tree and its wires
set block [ord::get_db_block]
set built 1
foreach term [[$block findNet clk] getITerms] {
  if {[[[$term getInst] getMaster] isSequential]} { set built 0 }
}
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# Leave the driving cell off the clock port, because the timing model would
# count its delay into every arc and hide hold at the top.
set sdc $views/ack_slice_views.sdc
set text [read_file $::env(SLICE_SDC)]
set count [regsub -all {(set_driving_cell[^\n]*)\[all_inputs\]} $text {\1[all_inputs -no_clocks]} text]
if {!$count} {
  error "slice_views: no set_driving_cell on all_inputs in $::env(SLICE_SDC)"
}
set channel [open $sdc w]
puts -nonewline $channel $text
close $channel
set ::clock_tree_built $built
read_sdc $sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {$built} {
  set_propagated_clock [all_clocks]
}
if {$routed} {
  write_kit_spef $views/ack_slice_$corner.spef
  read_spef $views/ack_slice_$corner.spef
} else {
  estimate_parasitics -placement
}
puts "slice_views: clock tree [expr {$built ? "built" : "ideal"}], wires [expr {$routed ? "extracted" : "estimated"}]"

# Write the views
write_timing_model -library_name ack_slice_$corner -cell_name ack_slice $views/ack_slice_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/ack_slice.lef
}
puts "slice_views: wrote the $corner view into $views"
