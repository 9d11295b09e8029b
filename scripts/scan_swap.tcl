# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
  error "scan_swap: no scan_en port"
}
set scan_en [$scan_en_port getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en
}

# Name the scan twin of a plain flop, or nothing for any other cell
proc scan_twin {master} {
  if {[regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master -> edge size suffix]} {
    return SDF${edge}x${size}_$suffix
  }
  return ""
}

# Rebuild a flop as its twin: the database swaps only between masters with the same pins
proc rebuild_as {block inst master} {
  set name [$inst getName]
  set twin [odb::dbInst_create $block $master "${name}__scan"]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$term isSpecial]} continue
    set pin [[$term getMTerm] getName]
    set target [$twin findITerm $pin]
    if {$target eq "NULL"} {
      error "scan_swap: [$master getName] has no pin $pin for $name"
    }
    $target connect $net
  }
  if {[$inst isPlaced]} {
    $twin setOrient [$inst getOrient]
    $twin setLocation {*}[$inst getLocation]
    $twin setPlacementStatus [$inst getPlacementStatus]
  }
  odb::dbInst_destroy $inst
  $twin rename $name
  return $twin
}

proc move_pin {inst pin net} {
  set term [$inst findITerm $pin]
  if {[$term getNet] ne "NULL"} {
    $term disconnect
  }
  $term connect $net
}

# Swap every flop and hold its shift input on its own output until stitching
set swapped 0
set missing {}
if {![info exists scan_exclude]} {
  set scan_exclude {}
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  set plain [string map {\\ ""} [$inst getName]]
  if {[llength [lmap pattern $scan_exclude { expr {[string match $pattern $plain] ? 1 : [continue]} }]]} continue
  set name [$master getName]
  if {[string match SDF* $name]} continue
  if {[string match ICG* $name]} continue
  set twin [scan_twin $name]
  if {$twin eq ""} {
    lappend missing "[$inst getName] ($name)"
    continue
  }
  set twin_master [$db findMaster $twin]
  if {$twin_master eq "NULL"} {
    lappend missing "[$inst getName] ($twin not in the library)"
    continue
  }
  set inst [rebuild_as $block $inst $twin_master]
  move_pin $inst SE $scan_en
  move_pin $inst SI [[$inst findITerm QN] getNet]
  incr swapped
}
if {[llength $missing]} {
  error "scan_swap: [llength $missing] flops without a scan twin, first: [lrange $missing 0 4]"
}

# Put every clock gate's test enable on scan_en, but for an excluded gate, whose test enable
# stays tied low
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set plain [string map {\\ ""} [$inst getName]]
  if {[llength [lmap pattern $scan_exclude { expr {[string match $pattern $plain] ? 1 : [continue]} }]]} continue
  move_pin $inst SE $scan_en
  incr gates
}

# Remove tie cells left without loads
set removed 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set loads 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$term isOutputSignal]} {
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      if {!$loads} {
        odb::dbNet_destroy $net
      }
    }
  }
  if {!$loads} {
    odb::dbInst_destroy $inst
    incr removed
  }
}

puts "scan_swap: $swapped flops swapped, $gates clock gates on scan_en, $removed idle tie cells removed"
