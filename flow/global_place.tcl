# Global placement
source flow/common.tcl
read_db $build/4_scan.odb
set block [ord::get_db_block]

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set margin [expr {round($::env(POCKET_MARGIN_UM) * $dbu)}]
set core [$block getCoreArea]
set middle [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]

# Collect macros and the pins that need logic beside them
# A pin on a tie net needs no logic, since the tie cell can stand anywhere.
set macros {}
set live_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set tied 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match *__conb_* [[[$other getInst] getMaster] getName]]} { set tied 1 }
    }
    if {$tied} continue
    set box [$term getBBox]
    lappend live_pins [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}

# Block each pocket beside a macro beyond its last live pin
# A pocket is the gap between a macro face and the nearest macro or core edge across it. Cells are kept out of its
# far end, beyond the live pin farthest from the core center, because their nets would cross the macros to the band.
set blocked {}
foreach inst $macros {
  set box [$inst getBBox]
  foreach face {west east south north} {
    # Find the gap across the face
    if {$face in {west east}} {
      set axis 1; set low [$box yMin]; set high [$box yMax]
    } else {
      set axis 0; set low [$box xMin]; set high [$box xMax]
    }
    switch $face {
      west { set near [$box xMin]; set far [$core xMin] }
      east { set near [$box xMax]; set far [$core xMax] }
      south { set near [$box yMin]; set far [$core yMin] }
      north { set near [$box yMax]; set far [$core yMax] }
    }
    foreach other $macros {
      if {$other eq $inst} continue
      set other_box [$other getBBox]
      if {$axis} {
        if {[$other_box yMax] <= $low || [$other_box yMin] >= $high} continue
        if {$face eq "west" && [$other_box xMax] <= $near} { set far [expr {max($far, [$other_box xMax])}] }
        if {$face eq "east" && [$other_box xMin] >= $near} { set far [expr {min($far, [$other_box xMin])}] }
      } else {
        if {[$other_box xMax] <= $low || [$other_box xMin] >= $high} continue
        if {$face eq "south" && [$other_box yMax] <= $near} { set far [expr {max($far, [$other_box yMax])}] }
        if {$face eq "north" && [$other_box yMin] >= $near} { set far [expr {min($far, [$other_box yMin])}] }
      }
    }
    if {$near == $far} continue
    # A corner pocket lies between a map macro on the north or south core edge and the west or east core edge
    set corner [expr {$face in {west east} && $far in [list [$core xMin] [$core xMax]] &&
      ([$box yMax] == [$core yMax] || [$box yMin] == [$core yMin])}]
    if {$corner && $::env(POCKET_CORNERS) eq "open"} continue
    set across [lsort -integer [list $near $far]]

    # Find the live pin farthest from the band end
    set center [lindex $middle $axis]
    set inward [expr {abs($low - $center) < abs($high - $center) ? 1 : -1}]
    set band_end [expr {$inward > 0 ? $low : $high}]
    set reach 0
    foreach {x y} $live_pins {
      set along [expr {$axis ? $y : $x}]
      set cross [expr {$axis ? $x : $y}]
      if {$cross < [lindex $across 0] - $dbu || $cross > [lindex $across 1] + $dbu} continue
      if {$along < $low || $along > $high} continue
      set reach [expr {max($reach, abs($along - $band_end))}]
    }
    set cut [expr {$band_end + $inward * ($reach + $margin)}]
    set end [expr {$inward > 0 ? $high : $low}]
    if {($end - $cut) * $inward <= 0} continue
    set span [lsort -integer [list $cut $end]]
    if {$axis} {
      set rect [list [lindex $across 0] [lindex $span 0] [lindex $across 1] [lindex $span 1]]
    } else {
      set rect [list [lindex $span 0] [lindex $across 0] [lindex $span 1] [lindex $across 1]]
    }
    if {[dict exists $blocked $rect]} continue
    dict set blocked $rect [$inst getName]/$face
  }
}
dict for {rect where} $blocked {
  set blockage [odb::dbBlockage_create $block {*}$rect]
  if {$::env(POCKET_BLOCKAGE) eq "soft"} { $blockage setSoft }
  puts [format "global_place: pocket blockage %s %.1f %.1f to %.1f %.1f" $where {*}[lmap value $rect {expr {$value / double($dbu)}}]]
}

# Give the placer the router's capacity and the timing views
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock met3-$::env(MAX_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
read_timing_views
read_constraints func
keep_dont_use
set_wire_models

# Spread the cells
set options {}
if {$::env(PLACE_ROUTABILITY_DRIVEN)} { lappend options -routability_driven }
# The timing-driven placer weights nets by a trial repair and keeps none of its buffers, so the first placement
# holds the synthesized netlist at the planned utilization.
if {$::env(PLACE_TIMING_DRIVEN)} { lappend options -timing_driven -keep_resize_below_overflow 0 }
global_placement -density $::env(PLACE_DENSITY) {*}$options

# Measure utilization over the core less macros and halos
proc clipped {box core halo} {
  set x0 [expr {max([$box xMin] - $halo, [$core xMin])}]
  set y0 [expr {max([$box yMin] - $halo, [$core yMin])}]
  set x1 [expr {min([$box xMax] + $halo, [$core xMax])}]
  set y1 [expr {min([$box yMax] + $halo, [$core yMax])}]
  return [expr {max(0, $x1 - $x0) * double(max(0, $y1 - $y0))}]
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set halo [expr {round($::env(HALO_UM) * $dbu)}]
set core [$block getCoreArea]
set free [expr {[$core dx] * double([$core dy])}]
set cells 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set free [expr {$free - [clipped [$inst getBBox] $core $halo]}]
  } else {
    set cells [expr {$cells + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
  }
}
puts [format "global_place: utilization %.2f%% of the core less macros and halos" [expr {100 * $cells / $free}]]

write_db $build/5_global.odb
report_stage 5_global
