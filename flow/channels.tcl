# Channel clearing

# Move cells that joined no fence out of the channels and macro halos, toward the band
# Repair puts buffers at macro and port pins in the channels, and tie cells beside the tied port-1 pins on the core
# edges, and the legalizer does not search far enough to take them out of a channel or past a macro 400 um deep.
proc clear_channels {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set halo [expr {round($::env(HALO_UM) * [$block getDbUnitsPerMicron])}]

  # Collect areas, each with its mouth on the band
  set areas {}
  foreach region [$block getRegions] {
    if {![string match channel_* [$region getName]]} continue
    foreach box [$region getBoundaries] {
      set north [expr {[$box yMax] == [$core yMax]}]
      lappend areas [list [expr {[$box xMin] - $halo}] [expr {$north ? [$box yMin] : [$die yMin]}] \
        [expr {[$box xMax] + $halo}] [expr {$north ? [$die yMax] : [$box yMax]}] \
        [$box xMin] [$box xMax] [expr {$north ? [$box yMin] : [$box yMax]}] $north]
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set north [expr {[$box yMax] == [$core yMax]}]
    lappend areas [list [expr {[$box xMin] - $halo}] [expr {$north ? [$box yMin] - $halo : [$die yMin]}] \
      [expr {[$box xMax] + $halo}] [expr {$north ? [$die yMax] : [$box yMax] + $halo}] \
      [$box xMin] [$box xMax] [expr {$north ? [$box yMin] - $halo : [$box yMax] + $halo}] $north]
  }

  # Move each loose cell to the mouth of the first area that holds it
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [$inst getGroup] ne "NULL"} continue
    if {[regexp {__(decap|diode|fill|tapvpwrvgnd)_} [[$inst getMaster] getName]]} continue
    set cell [$inst getBBox]
    foreach area $areas {
      lassign $area x0 y0 x1 y1 low high mouth north
      if {[$cell xMax] <= $x0 || [$cell xMin] >= $x1 || [$cell yMax] <= $y0 || [$cell yMin] >= $y1} continue
      set x [expr {min(max([$cell xMin], $low), $high - [$cell getDX])}]
      set y [expr {$north ? $mouth - [$cell getDY] : $mouth}]
      $inst setLocation $x $y
      incr moved
      break
    }
  }
  puts "clear_channels: $moved cells moved out of the channels and macro halos"
}
