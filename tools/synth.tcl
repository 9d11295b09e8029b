# Synthesis for one level

set top $::env(TOP)
set out $::env(OUT_DIR)
puts "synth: $top into $out"

set_thread_count $::env(THREADS)

# Read libraries, standard cells first for their units
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use $::env(DONT_USE)

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Read the design and its constraints
read_rtl -top $top {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC)

# Leave layout 5% more late derate than the constraints give
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -late 1.10 -net_delay

# Build the netlist
synthesize -effort high -stages $out/synth_stages
report_results
report_checks -path_count 5 > $out/reports/1_synth.paths.rpt
report_cell_usage -flat > $out/reports/1_synth.cells.rpt
write_netlist $out/1_synth.v
puts "synth: wrote $out/1_synth.v"
