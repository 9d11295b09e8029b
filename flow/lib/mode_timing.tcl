# Final timing of one level in one sign-off mode, with the flow's timer setup

source flow/lib/common.tcl
source flow/lib/stages.tcl
source flow/$::env(LEVEL)/setup.tcl
set_thread_count $::env(THREADS)
set mode $::env(MODE)
set sdc constraints/$::env(LEVEL)_$mode.sdc
set results $::env(BUILD_DIR)/reports/6_final.mode_$mode.rows

# Load the final database at both corners, as the stages do
read_corner_libraries
read_db $::env(BUILD_DIR)/6_final.odb
source $::env(PNR_HOOKS)

# Link both corners before the constraints, as the stages do (STA-1122 on XOR and XNOR cells)
report_worst_slack -max

# Extract the final wires as sign-off does
set spef $::env(BUILD_DIR)/6_final.mode_$mode.spef
remove_fillers
write_kit_spef $spef
read_spef $spef

# Read the mode's own constraints, case analysis included, after the parasitics, because the
# port budgets count from the register at the mean clock arrival on the extracted wires
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]

# Worst setup at the slow corner and hold at both, with each worst path's ends. Sort the
# groups' worst paths by slack, because the first group (clk) alone hid the worst path of
# clk_reg.
set channel [open $results w]
foreach {check corner} {max slow min slow min fast} {
  set name [dict get {max setup min hold} $check]
  set paths [find_timing_paths -path_delay $check -scene $corner -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "mode_timing: no $name path at $corner in mode $mode"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  puts $channel [join [list $::env(LEVEL) $mode $name $corner [format %.1f $slack] $from $to] |]
  puts [format "mode_timing: %s %s %s at %s: %.1f ps, %s to %s" $::env(LEVEL) $mode $name $corner $slack $from $to]
  report_checks -path_delay $check -scene $corner -group_path_count 3 -format full_clock_expanded \
    > $::env(BUILD_DIR)/reports/6_final.mode_${mode}_${name}_$corner.rpt
}
close $channel
