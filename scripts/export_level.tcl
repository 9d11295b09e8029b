# Level netlist and parasitics

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "export_level: no $name in the environment" }
  return $::env($name)
}
set level [setting LEVEL]
set database [setting CHECK_DB]
set out_dir [setting CHECK_VIEWS]
set rules [file join [setting PLATFORM_DIR] rcx_patterns.rules]
if {![file readable $database]} { error "export_level: cannot read $database" }
file mkdir $out_dir
set_thread_count [setting THREADS]

# Read the stage
foreach lib [concat [setting LIBS] $::env(MACRO_LIBS)] { read_liberty $lib }
read_db $database
set block [ord::get_db_block]
if {[$block getName] ne $level} { error "export_level: $database holds [$block getName], not $level" }

# Write the netlist without the physical-only cells
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} [file join $out_dir $level.v]

# Extract a routed layout; estimate a placed one. The estimate runs without
# constraints, because case analysis would leave the scan enable tree out.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { set routed 1; break }
}
source [file join [setting PLATFORM_DIR] setRC.tcl]
set spef [file join $out_dir $level.spef]
if {$routed} {
  source flow/lib/common.tcl
  write_kit_spef $spef
  set how "extracted with [file tail $rules] in OpenROAD"
} else {
  estimate_parasitics -placement -spef_file $spef
  set how "estimated from placement"
}
set channel [open [file join $out_dir $level.info] w]
puts $channel "database $database"
puts $channel "parasitics $how"
close $channel
puts "export_level: $level from $database, parasitics $how"
