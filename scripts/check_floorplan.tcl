# Floorplan and scan check
# Holds a placed database and the flow settings to the plan's floorplan and scan targets.
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(BUILD)/5_global.odb"}]
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set grid [$tech getManufacturingGrid]
set failures 0
puts "check_floorplan: $database"

proc result {name passed detail} {
  if {$passed} {
    puts "check_floorplan: pass $name ($detail)"
  } else {
    puts "check_floorplan: FAIL $name ($detail)"
    incr ::failures
  }
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# Plan targets
set target_aspect 1.25
set target_utilization 46.0
set utilization_tolerance 0.5
set target_halo 20.0
set target_channel 100.0
set target_layers {met1 met5}
set root_reach 30.0
set roles {
  u_sine_table {sky130_sram_1kbyte_1rw1r_32x256_8 MY north 0}
  u_map_current_even {sky130_sram_2kbyte_1rw1r_32x512_8 MY north 1}
  u_map_current_odd {sky130_sram_2kbyte_1rw1r_32x512_8 R0 north 2}
  u_map_inductance_even {sky130_sram_2kbyte_1rw1r_32x512_8 R180 south 0}
  u_map_inductance_odd {sky130_sram_2kbyte_1rw1r_32x512_8 MX south 1}
  u_switch_sets {sky130_sram_1kbyte_1rw1r_32x256_8 MX south 2}
}

# Flow settings
result settings_utilization [expr {abs($::env(UTILIZATION) * 100 - $target_utilization) < 0.01}] "UTILIZATION $::env(UTILIZATION)"
result settings_aspect [expr {abs($::env(ASPECT) - $target_aspect) < 1e-6}] "ASPECT $::env(ASPECT)"
result settings_halo [expr {$::env(HALO_UM) >= $target_halo}] "HALO_UM $::env(HALO_UM)"
result settings_channel [expr {$::env(CHANNEL_UM) >= $target_channel}] "CHANNEL_UM $::env(CHANNEL_UM)"
result settings_layers [expr {[list $::env(MIN_LAYER) $::env(MAX_LAYER)] eq $target_layers}] "$::env(MIN_LAYER) to $::env(MAX_LAYER)"

# Die
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {[$die dx] / double([$die dy])}]
result die_aspect [expr {abs($aspect - $target_aspect) < 0.005 * $target_aspect}] [format "%.4f" $aspect]

# Macros by wrapper
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set role ""
  if {[regexp {^(\w+)\W+u_macro$} [$inst getName] -> wrapper] && [dict exists $roles $wrapper]} { set role $wrapper }
  result macro_known [expr {$role ne ""}] [$inst getName]
  if {$role ne ""} { dict set macros $role $inst }
}
result macro_count [expr {[dict size $macros] == [dict size $roles]}] "[dict size $macros] of [dict size $roles]"

# Macro orientation, row and grid
set row_members {north {} south {}}
dict for {role inst} $macros {
  lassign [dict get $roles $role] master orient row index
  set box [$inst getBBox]
  result macro_master/$role [expr {[[$inst getMaster] getName] eq $master}] [[$inst getMaster] getName]
  result macro_orientation/$role [expr {[$inst getOrient] eq $orient}] "[$inst getOrient], plan $orient"
  result macro_fixed/$role [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}] [$inst getPlacementStatus]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  result macro_grid/$role $on_grid "[microns [$box xMin]] [microns [$box yMin]]"
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  result macro_inside/$role $inside "within the core"
  set flush [expr {$row eq "north" ? [$box yMax] == [$core yMax] : [$box yMin] == [$core yMin]}]
  result macro_row/$role $flush "against the $row core edge"
  dict lappend row_members $row [list $index $inst]
}

# Row order, ends and channels
# The north row starts at the west core edge and the south row ends at the east one, and each channel in a row
# holds address pins, so it keeps the plan's width.
set channels {}
dict for {row members} $row_members {
  set members [lmap member [lsort -integer -index 0 $members] { lindex $member 1 }]
  set xs [lmap inst $members { [$inst getBBox] xMin }]
  result row_order/$row [expr {$xs eq [lsort -integer $xs]}] "[llength $members] macros from west to east"
  if {[llength $members] == 0} continue
  if {$row eq "north"} {
    result row_end/$row [expr {[[[lindex $members 0] getBBox] xMin] == [$core xMin]}] "first macro at the west core edge"
  } else {
    result row_end/$row [expr {[[[lindex $members end] getBBox] xMax] == [$core xMax]}] "last macro at the east core edge"
  }
  for {set index 0} {$index < [llength $members] - 1} {incr index} {
    set west [[lindex $members $index] getBBox]
    set east [[lindex $members $index+1] getBBox]
    set gap [microns [expr {[$east xMin] - [$west xMax]}]]
    result channel/$row/$index [expr {$gap >= $target_channel - 0.01}] [format "%.2f um" $gap]
    set depth [expr {max([$west getDY], [$east getDY])}]
    set y0 [expr {$row eq "north" ? [$core yMax] - $depth : [$core yMin]}]
    set y1 [expr {$row eq "north" ? [$core yMax] : [$core yMin] + $depth}]
    lappend channels [list channel_${row}_$index [$west xMax] $y0 [$east xMin] $y1]
  }
}
set band_low [tcl::mathfunc::max {*}[lmap member [dict get $row_members south] { [[lindex $member 1] getBBox] yMax }]]
set band_high [tcl::mathfunc::min {*}[lmap member [dict get $row_members north] { [[lindex $member 1] getBBox] yMin }]]
result band [expr {[microns [expr {$band_high - $band_low}]] > 2 * $target_halo}] \
  [format "%.2f um between the rows" [microns [expr {$band_high - $band_low}]]]

# Clock tree root
# The root buffer drives the port's net alone and stands beside the pin, once the tree is built.
set clock_term [$block findBTerm core_clk]
set clock_net [$clock_term getNet]
set clock_box [[lindex [$clock_term getBPins] 0] getBBox]
set root ""
set root_loads 0
foreach term [$clock_net getITerms] {
  if {![$term isInputSignal]} continue
  incr root_loads
  if {[string match *__clkbuf_* [[[$term getInst] getMaster] getName]]} { set root [$term getInst] }
}
set tree_built [expr {$root ne "" && $root_loads == 1}]
if {$tree_built} {
  set box [$root getBBox]
  set reach [microns [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$clock_box xMin] + [$clock_box xMax]) / 2) + \
    abs(([$box yMin] + [$box yMax]) / 2 - ([$clock_box yMin] + [$clock_box yMax]) / 2)}]]
  result root_buffer [expr {$reach <= $root_reach}] [format "%s %.1f um from the core_clk pin, at most %.0f" [$root getName] $reach $root_reach]
} else {
  puts "check_floorplan: root_buffer not judged, no clock tree in this database ($root_loads loads on core_clk)"
}

# Utilization over the core
# The starting figure is judged before the tree and repair. Once the tree is built, the figure is only reported.
set area 0.0
foreach inst [$block getInsts] {
  set area [expr {$area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
}
set utilization [expr {100 * $area / ([$core dx] * double([$core dy]))}]
if {$tree_built} {
  puts [format "check_floorplan: utilization %.2f%% of the core, reported after the tree and repair" $utilization]
} else {
  result utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
    [format "%.2f%% of the core, plan %.0f%% within %.1f" $utilization $target_utilization $utilization_tolerance]
}

# Halos, rows and placed cells
set halo [expr {round($target_halo * $dbu)}]
set in_halo {}
set unplaced 0
set taps 0
set in_channel {}
set channel_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master getType] eq "CORE_WELLTAP"} { incr taps }
  if {![$inst isPlaced]} { incr unplaced; continue }
  set box [$inst getBBox]
  dict for {role macro} $macros {
    set macro_box [$macro getBBox]
    if {[$box xMax] > [$macro_box xMin] - $halo && [$box xMin] < [$macro_box xMax] + $halo &&
        [$box yMax] > [$macro_box yMin] - $halo && [$box yMin] < [$macro_box yMax] + $halo} {
      lappend in_halo [$inst getName]
    }
  }
  foreach channel $channels {
    lassign $channel name x0 y0 x1 y1
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
    if {[regexp {__(tapvpwrvgnd|fill|decap|diode)} [$master getName]]} continue
    incr channel_cells
    set group [$inst getGroup]
    set fenced [expr {$group ne "NULL" && [$group getName] eq $name}]
    if {!$fenced && !($tree_built && $inst eq $root)} { lappend in_channel "[$inst getName] in $name" }
  }
}
result placed [expr {$unplaced == 0}] "$unplaced cells unplaced"
result taps [expr {$taps > 0}] "$taps tap cells"
result channel_cells [expr {$channel_cells > 0 && [llength $in_channel] == 0}] \
  "$channel_cells logic cells in channels, [llength $in_channel] outside their fence [lrange $in_channel 0 2]"
set rows_in_halo 0
foreach row [$block getRows] {
  set box [$row getBBox]
  dict for {role macro} $macros {
    set macro_box [$macro getBBox]
    if {[$box xMax] > [$macro_box xMin] - $halo && [$box xMin] < [$macro_box xMax] + $halo &&
        [$box yMax] > [$macro_box yMin] - $halo && [$box yMin] < [$macro_box yMax] + $halo} { incr rows_in_halo }
  }
}
result keepout_rows [expr {$rows_in_halo == 0}] "$rows_in_halo rows inside macro halos"
set blocked_halos 0
dict for {role macro} $macros {
  set macro_box [$macro getBBox]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= max([$macro_box xMin] - $halo, [$core xMin]) && [$box yMin] <= max([$macro_box yMin] - $halo, [$core yMin]) &&
        [$box xMax] >= min([$macro_box xMax] + $halo, [$core xMax]) && [$box yMax] >= min([$macro_box yMax] + $halo, [$core yMax])} {
      incr blocked_halos
      break
    }
  }
}
result keepout_blockages [expr {$blocked_halos == [dict size $macros]}] "$blocked_halos of [dict size $macros] halos under a placement blockage"

# Judge cells in halos only once placement is legal, since global placement overlaps fixed objects.
if {[catch {check_placement} message]} {
  puts "check_floorplan: placement not legalized yet, so cells in halos are judged by rows and blockages only"
} else {
  result keepout_cells [expr {[llength $in_halo] == 0}] "[llength $in_halo] cells inside macro halos [lrange $in_halo 0 2]"
}

# Pin edges and spans
# Each port group has an edge and a span along it: the band's west and east edges, the free north-east end, the
# free south-west end, and the south channels.
proc row_x {row index side} {
  global row_members
  set inst [lindex [lsort -integer -index 0 [dict get $row_members $row]] $index 1]
  return [expr {$side eq "low" ? [[$inst getBBox] xMin] : [[$inst getBBox] xMax]}]
}
set channel_spans {}
foreach channel $channels { dict set channel_spans [lindex $channel 0] [list [lindex $channel 1] [lindex $channel 3]] }
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set south_channels [lsort -command {apply {{a b} {
  upvar 1 middle middle
  expr {abs(([lindex $a 0] + [lindex $a 1]) / 2 - $middle) < abs(([lindex $b 0] + [lindex $b 1]) / 2 - $middle) ? -1 : 1}
}}} [list [dict get $channel_spans channel_south_0] [dict get $channel_spans channel_south_1]]]
set sides [list \
  gate_* [list west [$core yMin] $band_high] \
  plant_* [list west [$core yMin] $band_high] \
  phase_* [list east $band_low [$core yMax]] \
  torque_* [list east $band_low [$core yMax]] \
  reg_* [list north [row_x north 2 high] [$core xMax]] \
  host_* [list north [row_x north 2 high] [$core xMax]] \
  core_clk [list south {*}[lindex $south_channels 0]] \
  scan_out* [list south {*}[lindex $south_channels 1]] \
  core_rst_n [list south [$core xMin] [row_x south 0 low]] \
  scan_* [list south [$core xMin] [row_x south 0 low]]]
set misplaced {}
set checked 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  set side ""
  foreach {pattern place} $sides {
    if {[string match $pattern $name]} { set side $place; break }
  }
  if {$side eq ""} { lappend misplaced "$name (no side in the plan)"; continue }
  lassign $side edge low high
  foreach pin [$term getBPins] {
    set box [$pin getBBox]
    switch $edge {
      west { set ok [expr {[$box xMin] == [$die xMin] && [$box yMin] >= $low && [$box yMax] <= $high}] }
      east { set ok [expr {[$box xMax] == [$die xMax] && [$box yMin] >= $low && [$box yMax] <= $high}] }
      north { set ok [expr {[$box yMax] == [$die yMax] && [$box xMin] >= $low && [$box xMax] <= $high}] }
      south { set ok [expr {[$box yMin] == [$die yMin] && [$box xMin] >= $low && [$box xMax] <= $high}] }
    }
    if {!$ok} { lappend misplaced "$name (off its span of the $edge edge)" }
    incr checked
  }
}
result pin_sides [expr {[llength $misplaced] == 0 && $checked > 0}] "$checked pins, misplaced [lrange $misplaced 0 3]"

# Routing layers
set min_layer [$tech findRoutingLayer [$block getMinRoutingLayer]]
set max_layer [$tech findRoutingLayer [$block getMaxRoutingLayer]]
set layers [list [expr {$min_layer eq "NULL" ? "none" : [$min_layer getName]}] [expr {$max_layer eq "NULL" ? "none" : [$max_layer getName]}]]
result routing_layers [expr {$layers eq $target_layers}] "database $layers"
set high_pins 0
set top_level [[$tech findLayer [lindex $target_layers 1]] getRoutingLevel]
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { incr high_pins }
    }
  }
}
result pin_layers [expr {$high_pins == 0}] "$high_pins signal pin shapes above [lindex $target_layers 1]"

# Scan flops
set plain {}
set scan 0
set loose {}
set enable_net [[$block findBTerm scan_en] getNet]

# Trace a net back through buffers to its source net
proc source_net {net} {
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq "" || ![regexp {__(clk)?buf_} [[[$driver getInst] getMaster] getName]]} { return $net }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}
set enable_nets {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sky130_fd_sc_hd__(df|edf|dl[rx])} $master]} { lappend plain [$inst getName] }
  if {[regexp {^sky130_fd_sc_hd__s(e?)df} $master]} {
    incr scan
    set net [[$inst findITerm SCE] getNet]
    if {![dict exists $enable_nets $net]} { dict set enable_nets $net [source_net $net] }
    if {[dict get $enable_nets $net] ne $enable_net} { lappend loose [$inst getName] }
  }
}
result scan_flops [expr {[llength $plain] == 0 && $scan > 0}] "$scan scan flops, [llength $plain] plain [lrange $plain 0 2]"
result scan_enable [expr {[llength $loose] == 0}] "[llength $loose] scan flops off scan_en [lrange $loose 0 2]"

# Scan chains
# Each chain is followed from its scan_in port through the scan inputs to its scan_out port.
proc clock_port {net} {
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    foreach term [$net getBTerms] { return [$term getName] }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} { set input [$inst findITerm CLK] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}
set chained {}
set chain_count 0
set broken {}
set mixed {}
foreach term [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$term getName] -> index]} continue
  incr chain_count
  set net [$term getNet]
  set length 0
  set clocks {}
  set end ""
  while {$net ne "NULL" && $length <= $scan} {
    set next ""
    foreach load [$net getITerms] {
      if {[[$load getMTerm] getName] eq "SCD" && [$load isInputSignal]} { set next [$load getInst] }
    }
    if {$next eq ""} {
      foreach port [$net getBTerms] {
        if {[string match scan_out* [$port getName]]} { set end [$port getName] }
      }
      break
    }
    incr length
    dict set chained [$next getName] $index
    dict set clocks [clock_port [[$next findITerm CLK] getNet]] 1
    set net [[$next findITerm Q] getNet]
  }
  set expected [expr {$index == 7 ? "host_clk" : "core_clk"}]
  if {$end ne "scan_out\[$index\]" || $length == 0} { lappend broken "$index:$length:$end" }
  if {[dict keys $clocks] ne [list $expected]} { lappend mixed "$index:[dict keys $clocks]" }
  puts "check_floorplan: chain $index, $length flops, ends at $end, clocks [dict keys $clocks]"
}
result chain_count [expr {$chain_count == 8}] "$chain_count chains"
result chain_ends [expr {[llength $broken] == 0}] "[llength $broken] chains without their own scan_out [lrange $broken 0 2]"
result chain_clocks [expr {[llength $mixed] == 0}] "[llength $mixed] chains off their clock [lrange $mixed 0 2]"
result chain_cover [expr {[dict size $chained] == $scan}] "[dict size $chained] of $scan scan flops on a chain"

if {$failures > 0} {
  puts "check_floorplan: FAILED, $failures items"
  exit 1
}
puts "check_floorplan: PASSED"
