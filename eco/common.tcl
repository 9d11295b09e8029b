# ECO procedures: connection changes on a routed layout, by name

source flow/lib/common.tcl

# Read the start layout and index its instances by their plain names
proc eco_start {} {
  read_libraries
  read_db $::env(ECO_START)
  set ::eco_block [ord::get_db_block]
  set ::eco_names [dict create]
  foreach inst [$::eco_block getInsts] {
    dict set ::eco_names [string map {\\ ""} [$inst getName]] $inst
  }
  set ::eco_nets [dict create]
  set ::eco_spares [dict create]
  set ::eco_moves 0
  puts "eco: [dict size $::eco_names] instances in $::env(ECO_START)"
}

proc eco_inst {name} {
  if {![dict exists $::eco_names $name]} { error "eco: no instance $name" }
  dict get $::eco_names $name
}

proc spare {group cell} {
  set inst [eco_inst spare_${group}_$cell]
  $inst setDoNotTouch 0
  dict set ::eco_spares [$inst getName] [[$inst getMaster] getName]
  return $inst
}

proc pin_net {inst pin} {
  set term [$inst findITerm $pin]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} { error "eco: [$inst getName]/$pin is on no net" }
  $term getNet
}

# Input pins on a net
proc input_loads {net} {
  lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }
}

# The one cell that a net feeds, scan inputs aside, which must be of the given kind
proc single_load {net pattern} {
  set loads [lmap term [input_loads $net] {
    expr {[[$term getMTerm] getName] eq "SI" ? [continue] : [$term getInst]}
  }]
  if {[llength $loads] != 1 || ![string match $pattern [[[lindex $loads 0] getMaster] getName]]} {
    error "eco: [$net getName] feeds [lmap inst $loads { $inst getName }], not one $pattern"
  }
  lindex $loads 0
}

proc touch {net} {
  dict set ::eco_nets [$net getName] $net
}

# Move a pin to a net; both nets are rerouted
proc eco_connect {inst pin net} {
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
  set old [$term getNet]
  if {$old ne "NULL"} {
    if {$old eq $net} return
    $old setDoNotTouch 0
    touch $old
    $term disconnect
  }
  $net setDoNotTouch 0
  $term connect $net
  touch $net
  incr ::eco_moves
  puts "eco: [$inst getName]/$pin from [expr {$old eq "NULL" ? "none" : [$old getName]}] to [$net getName]"
}

# A new net on a spare's output
proc eco_output {inst name} {
  set term [lindex [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0]
  if {[$term getNet] ne "NULL"} { error "eco: [$inst getName] already drives [[$term getNet] getName]" }
  if {[$::eco_block findNet $name] ne "NULL"} { error "eco: net $name exists" }
  set net [odb::dbNet_create $::eco_block $name]
  $term connect $net
  touch $net
  return $net
}

# Remove the touched nets' wires, write the patched layout, the list of nets to
# route and the spares used
proc eco_finish {} {
  set dir $::env(ECO_DIR)
  set nets [lsort [dict keys $::eco_nets]]
  foreach name $nets {
    set net [dict get $::eco_nets $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    $net setWireOrdered 0
  }
  write_def $dir/eco_patched.def
  set channel [open $dir/eco_nets.txt w]
  foreach name $nets { puts $channel $name }
  close $channel
  set channel [open $dir/eco_spares.txt w]
  dict for {name master} $::eco_spares { puts $channel "$name $master" }
  close $channel
  puts "eco: $::eco_moves pins moved, [dict size $::eco_spares] spares used, [llength $nets] nets to route, see $dir"
}
