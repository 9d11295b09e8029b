# Region membership of cells added after the floorplan

# Buffers from repair and the clock tree join no group, and the legalizer keeps
# cells without a group out of every region: 209 cells moved over 20 um, some by
# 95 um. Give each such cell the region where it will land, the one under its
# centre or, for a cell over a slice, the one in the nearer corridor.
proc adopt_free_cells {} {
  set block [ord::get_db_block]
  set regions {}
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      lappend regions [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set step [ord::microns_to_dbu 0.5]
  set adopted 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach macro $macros {
      lassign $macro x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set y [expr {$y - $y0 < $y1 - $y ? $y0 - $step : $y1 + $step}]
        break
      }
    }
    foreach item $regions {
      lassign $item group x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $group addInst $inst
        incr adopted
        break
      }
    }
  }
  puts "flow: $adopted new cells joined the region where they land"
}
