# Scan hops by clock branch

set database $::env(HOPS_DB)
if {![file readable $database]} { error "scan_hops: cannot read $database" }
read_db $database
set block [ord::get_db_block]

# Name the gate, or the free clock, behind a flop's clock pin
proc branch_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return free }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} { return [$source getName] }
    if {![regexp {^(BUF|HB|INV)} $master]} { return free }
    set net [[$source findITerm A] getNet]
  }
  return free
}

# Count each SI pin by the branches of its flop and of the flop that feeds it
set hops {same_gate 0 free 0 gate_to_gate 0 free_to_gate 0 gate_to_free 0}
set flops 0
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} continue
  incr flops
  set net [$si getNet]
  set from ""
  while {$net ne "NULL" && $from eq ""} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set source [$driver getInst]
    if {[string match SDF* [[$source getMaster] getName]]} {
      set from $source
    } elseif {[regexp {^(BUF|HB|INV)} [[$source getMaster] getName]]} {
      set net [[$source findITerm A] getNet]
    } else {
      break
    }
  }
  if {$from eq ""} continue
  set to_branch [branch_of $inst]
  set from_branch [branch_of $from]
  if {$to_branch eq $from_branch} {
    dict incr hops [expr {$to_branch eq "free" ? "free" : "same_gate"}]
  } elseif {$from_branch eq "free"} {
    dict incr hops free_to_gate
  } elseif {$to_branch eq "free"} {
    dict incr hops gate_to_free
  } else {
    dict incr hops gate_to_gate
  }
}
if {!$flops} { error "scan_hops: no scan flip-flops in $database" }
puts "scan_hops: $flops scan flip-flops in $database"
dict for {kind count} $hops {
  puts [format "scan_hops: %-14s %6d" $kind $count]
}
