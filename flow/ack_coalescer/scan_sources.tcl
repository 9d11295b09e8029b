# Top scan sources

# Source of each scan flop's shift and enable inputs, through buffers and inverters, with the
# parity of the inversions. The stages hold these to the placed netlist's, because check_scan
# takes only a flop's QN for the start of a chain and the top's chains start at slice pins.
proc scan_sources {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    foreach pin {SI SE} {
      lassign [trace_source [[$inst findITerm $pin] getNet]] kind source inversions
      switch $kind {
        port { set from [$source getName] }
        pin { set from "[[$source getInst] getName]/[[$source getMTerm] getName]" }
        default { set from none }
      }
      dict set found [$inst getName]/$pin [list $from [expr {$inversions % 2}]]
    }
  }
  return $found
}

# Fail on any scan input whose source changed
proc check_scan_sources {before} {
  set after [scan_sources]
  set changed {}
  dict for {pin source} $before {
    if {![dict exists $after $pin] || [dict get $after $pin] ne $source} { lappend changed $pin }
  }
  if {[llength $changed] || [dict size $after] != [dict size $before]} {
    error "scan_sources: [llength $changed] scan inputs lost their source, first: [lrange $changed 0 4]"
  }
  puts "scan_sources: [dict size $after] scan inputs keep their sources"
}
