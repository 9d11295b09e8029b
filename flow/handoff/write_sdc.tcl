# Mode constraints as the timer reads them

source flow/lib/common.tcl
set_thread_count $::env(THREADS)
set out $::env(OUT_SDC)
file mkdir [file dirname $out] $::env(BUILD_DIR)/logs

# Read the routed level at the slow corner with its parasitics
read_libraries
read_db $::env(LEVEL_DB)
read_spef $::env(LEVEL_SPEF)

# Read the committed SDC with the tree propagated, so that each port budget gets the reference
# pin of the mean clock arrival. The SPEF is read again for the SDC's port loads.
set ::clock_tree_built 1
read_constraints $::env(MODE_SDC)
read_spef $::env(LEVEL_SPEF)
set_propagated_clock [all_clocks]

# Write the constraints, which no longer need the sign-off's helper
write_sdc $out
puts "write_sdc: $::env(MODE_SDC) on $::env(LEVEL_DB) written to $out"
