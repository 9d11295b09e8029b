# ack_slice hold repair on the extracted routed layout

source flow/lib/common.tcl
source flow/lib/stages.tcl
source flow/ack_slice/setup.tcl
set_thread_count $::env(THREADS)
load_corner_stage 5_route

# Time the routed wires as extracted
read_extracted_parasitics 5_route
puts [format "eco: before, setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

# Trim each SRAM's lead at SS toward sram_lead by the threshold voltage of the buffer copy that
# drives its clock pin, which needs no new wires. The lead is the mean clock of the SRAM's
# read-data registers less its own.
proc mean_clock {pins corner} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [tcl::mathop::+ {*}[clock_arrival [get_pins $pin] $corner]] / 2}]
  }
  expr {$sum / [llength $pins]}
}

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set copy [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
  set readers [lmap reader [read_data_registers $inst] { string map {\\ ""} $reader/CLK }]
  set pin [string map {\\ ""} [$inst getName]]/clk
  set start [[$copy getMaster] getName]
  set best $start
  set best_lead ""
  set tried {}
  foreach vt {SL L R} {
    if {![regsub {_ASAP7_75t_(SL|L|R)$} $start "_ASAP7_75t_$vt" twin]} {
      error "eco: the clock buffer [$copy getName] is $start, with no twin"
    }
    $copy setDoNotTouch 0
    replace_cell [$copy getName] $twin
    set lead [expr {[mean_clock $readers slow] - [mean_clock [list $pin] slow]}]
    lappend tried [format "%s %.1f" $vt $lead]
    if {$best_lead eq "" || abs($lead - $sram_lead) < abs($best_lead - $sram_lead)} {
      set best $twin
      set best_lead $lead
    }
  }
  replace_cell [$copy getName] $best
  set fast_lead [expr {[mean_clock $readers fast] - [mean_clock [list $pin] fast]}]
  puts [format "eco: %s leads its read-data registers by %.1f ps at SS and %.1f ps at FF with %s (%s)" \
    [$inst getName] $best_lead $fast_lead $best [join $tried ", "]]
}

# Pad the ends that come within the hold margin, then place and route the new buffers
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
set drc_report $::env(BUILD_DIR)/reports/5_3_eco.drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
check_placement -verbose

# Check the rules and save, then extract again
global_connect
set markers [count_drc_markers $drc_report]
save_stage 5_3_eco
if {$markers > 0} {
  error "eco: $markers markers left, listed in $drc_report"
}
read_extracted_parasitics 5_3_eco
puts [format "eco: after, setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
