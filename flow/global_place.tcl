# Global placement
source flow/common.tcl
read_db $build/4_scan.odb
set block [ord::get_db_block]

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($::env(HALO_UM) * $dbu)}]

# Find the macro rows
set rows {north {} south {}}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMax] == [$core yMax]} {
    dict lappend rows north $inst
  } elseif {[$box yMin] == [$core yMin]} {
    dict lappend rows south $inst
  } else {
    error "global_place: macro [$inst getName] stands in neither row"
  }
}

# Find the channels and the cells that drive their macros' port-0 pins
# A channel takes only the registers and memory gate whose pins face it, because other cells there would talk
# across the macros. The placer cannot spread so few cells in a fence, so the channels are blocked while it runs,
# and the drivers are fenced and moved to their pins after it.
proc channel_drivers {macro edge} {
  set drivers {}
  foreach term [$macro getITerms] {
    if {![regexp {^(addr0|csb0|web0|clk0|wmask0|din0)} [[$term getMTerm] getName]]} continue
    set net [$term getNet]
    if {$net eq "NULL"} continue
    set pin [$term getBBox]
    if {abs(([$pin xMin] + [$pin xMax]) / 2 - $edge) > 2000} continue
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} continue
      set inst [$other getInst]
      if {[[$inst getMaster] isBlock] || [string match *__conb_* [[$inst getMaster] getName]]} continue
      dict set drivers $inst [expr {([$pin yMin] + [$pin yMax]) / 2}]
    }
  }
  return $drivers
}
set channels {}
dict for {row macros} $rows {
  set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
  for {set index 0} {$index < [llength $macros] - 1} {incr index} {
    set west [lindex $macros $index]
    set east [lindex $macros $index+1]
    set x0 [expr {[[$west getBBox] xMax] + $halo}]
    set x1 [expr {[[$east getBBox] xMin] - $halo}]
    set depth [expr {max([[$west getBBox] getDY], [[$east getBBox] getDY])}]
    if {$row eq "north"} {
      set y0 [expr {[$core yMax] - $depth}]
      set y1 [$core yMax]
    } else {
      set y0 [$core yMin]
      set y1 [expr {[$core yMin] + $depth}]
    }
    set drivers [dict merge [channel_drivers $west [[$west getBBox] xMax]] [channel_drivers $east [[$east getBBox] xMin]]]
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    lappend channels [list "channel_${row}_$index" [list $x0 $y0 $x1 $y1] $drivers $blockage]
  }
}
if {[llength $channels] != 4} { error "global_place: [llength $channels] channels, the plan has four" }

# Give the placer the router's capacity and the timing views
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CLOCK_LAYERS)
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

# Fence the channel drivers at their pins
foreach channel $channels {
  lassign $channel name box drivers blockage
  lassign $box x0 y0 x1 y1
  odb::dbBlockage_destroy $blockage
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  dict for {inst y} $drivers {
    $group addInst $inst
    set master [$inst getMaster]
    set y [expr {min(max($y, $y0 + [$master getHeight]), $y1 - 2 * [$master getHeight])}]
    $inst setLocation [expr {($x0 + $x1 - [$master getWidth]) / 2}] [expr {$y - [$master getHeight] / 2}]
  }
  puts [format "global_place: %s %.1f %.1f to %.1f %.1f, %d cells" $name \
    {*}[lmap value $box {expr {$value / double($dbu)}}] [dict size $drivers]]
}

# Report utilization over the core
set area 0.0
foreach inst [$block getInsts] {
  set area [expr {$area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
}
puts [format "global_place: utilization %.2f%% of the core" [expr {100 * $area / ([$core dx] * double([$core dy]))}]]

write_db $build/5_global.odb
report_stage 5_global
