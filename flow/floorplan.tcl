# Floorplan
source flow/common.tcl
read_physical_views
read_timing_views
read_verilog $build/1_synth.v
link_design $top
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set grid [$tech getManufacturingGrid]

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# Find macros by master and role
set roles {
  north_west u_map_current_even
  north_east u_map_current_odd
  south_west u_map_inductance_even
  south_east u_map_inductance_odd
  west u_sine_table
  east u_switch_sets
}
set macro_of {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {[lsearch -exact $::env(SRAM_MACROS) [$master getName]] < 0} {
    error "floorplan: unexpected macro [$inst getName] ([$master getName])"
  }
  set found ""
  dict for {role wrapper} $roles {
    if {[regexp "^${wrapper}\\W+u_macro\$" [$inst getName]]} { set found $role }
  }
  if {$found eq ""} { error "floorplan: macro [$inst getName] has no place in the plan" }
  if {[dict exists $macro_of $found]} { error "floorplan: two macros for $found" }
  dict set macro_of $found $inst
}
if {[dict size $macro_of] != [dict size $roles]} {
  error "floorplan: found [dict size $macro_of] of [dict size $roles] macros"
}

# Measure standard cells with their scan twins
set scan_pairs {dfxtp sdfxtp dfrtp sdfrtp dfstp sdfstp dfrtn sdfrtn}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  foreach {plain scan} $scan_pairs {
    if {[regsub "__${plain}_" $name "__${scan}_" twin]} {
      set twin_master [[ord::get_db] findMaster $twin]
      if {$twin_master ne "NULL"} { set master $twin_master }
    }
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Estimate tap area per free area
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL)]
foreach library [[ord::get_db] getLibs] {
  if {[set site [$library findSite $::env(SITE)]] ne "NULL"} break
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]
set tap_fraction [expr {[$tap_master getWidth] / double($dbu) / (2.0 * $::env(TAP_DISTANCE_UM))}]

# Blocked area of macros and halos, which lie flush with the core edge
set halo $::env(HALO_UM)
set blocked 0.0
dict for {role inst} $macro_of {
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  if {$role in {west east} && $::env(SIDE_CHANNEL_UM) == 0} {
    set blocked [expr {$blocked + ($width + $halo) * ($height + 2 * $halo)}]
  } elseif {$role in {west east}} {
    set blocked [expr {$blocked + ($width + 2 * $halo) * ($height + 2 * $halo)}]
  } else {
    set blocked [expr {$blocked + ($width + 2 * $halo) * ($height + $halo)}]
  }
}

# Size the core for the utilization target at the die's aspect ratio
set free [expr {$cell_area / ($::env(UTILIZATION) - $tap_fraction)}]
set total [expr {$free + $blocked}]
set margin_x [snap $::env(DIE_MARGIN_UM) $site_width]
set margin_y [snap $::env(DIE_MARGIN_UM) $row_height]
set aspect $::env(ASPECT)
set extra [expr {2 * ($aspect * $margin_y - $margin_x)}]
set core_height [expr {(-$extra + sqrt($extra * $extra + 4 * $aspect * $total)) / (2 * $aspect)}]
set core_height [snap $core_height $row_height]
set die_height [expr {$core_height + 2 * $margin_y}]
set core_width [snap [expr {$aspect * $die_height - 2 * $margin_x}] $site_width]
set die_width [expr {$core_width + 2 * $margin_x}]
puts [format "floorplan: cells with scan %.0f um2, blocked %.0f um2, taps %.2f%%" $cell_area $blocked [expr {100 * $tap_fraction}]]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, aspect %.4f" \
  $die_width $die_height $core_width $core_height [expr {$die_width / $die_height}]]

# Create die, core and rows
initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(FLOW_HOME)/platforms/sky130hd/make_tracks.tcl
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set middle_x [expr {($core_x0 + $core_x1) / 2}]
set middle_y [expr {($core_y0 + $core_y1) / 2}]

# Place macros in a ring around the central band
# Port 0 of each macro lies on its south and west edges, so the orientations turn those edges toward the band.
# With SIDE_CHANNEL_UM above zero the side macros stand that far off the west and east core edges, so that nets
# between the north and south ends of the die can pass them on met2 and met4. The plan keeps them flush (0).
# MAP_ORIENTATION = channel turns the two west map macros (MY north, R180 south), so that the port-0 address and
# control pins of both macros of a map face the channel between them. The plan keeps R0 and MX (runs/floorplan_study.rst).
set channel $::env(CHANNEL_UM)
set side_channel $::env(SIDE_CHANNEL_UM)
switch -- $::env(MAP_ORIENTATION) {
  plan { set map_orients {R0 MX} }
  channel { set map_orients {MY R180} }
  default { error "floorplan: MAP_ORIENTATION is plan or channel, not $::env(MAP_ORIENTATION)" }
}
set step [expr {$grid / double($dbu)}]
dict for {role inst} $macro_of {
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  switch $role {
    north_west { set x [expr {$middle_x - $channel / 2.0 - $width}]; set y [expr {$core_y1 - $height}]; set orient [lindex $map_orients 0] }
    north_east { set x [expr {$middle_x + $channel / 2.0}]; set y [expr {$core_y1 - $height}]; set orient R0 }
    south_west { set x [expr {$middle_x - $channel / 2.0 - $width}]; set y $core_y0; set orient [lindex $map_orients 1] }
    south_east { set x [expr {$middle_x + $channel / 2.0}]; set y $core_y0; set orient MX }
    west { set x [expr {$core_x0 + $side_channel}]; set y [expr {$middle_y - $height / 2.0}]; set orient MY }
    east { set x [expr {$core_x1 - $side_channel - $width}]; set y [expr {$middle_y - $height / 2.0}]; set orient R0 }
  }
  set x [snap $x $step]
  set y [snap $y $step]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %-10s %-32s %-4s %.3f %.3f to %.3f %.3f" $role [$inst getName] $orient \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Check macros against each other and the core
set boxes {}
dict for {role inst} $macro_of {
  set box [$inst getBBox]
  foreach value [list [$box xMin] [$box yMin]] {
    if {$value % $grid != 0} { error "floorplan: $role macro off the manufacturing grid" }
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: $role macro outside the core"
  }
  lappend boxes $role $box
}
foreach {role box} $boxes {
  foreach {other other_box} $boxes {
    if {$role >= $other} continue
    set gap_x [expr {max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax])}]
    set gap_y [expr {max([$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax])}]
    set gap [expr {max($gap_x, $gap_y) / double($dbu)}]
    if {$gap <= 0} { error "floorplan: macros $role and $other overlap" }
    if {$gap < $channel} { error [format "floorplan: channel of %.1f um between %s and %s (at least %g)" $gap $role $other $channel] }
  }
}

# Keep cells out of the halos, in global placement too
dict for {role inst} $macro_of {
  set box [$inst getBBox]
  set keepout [expr {round($halo * $dbu)}]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $keepout, [$core xMin])}] [expr {max([$box yMin] - $keepout, [$core yMin])}] \
    [expr {min([$box xMax] + $keepout, [$core xMax])}] [expr {min([$box yMax] + $keepout, [$core yMax])}]
}

# Cut rows at halos and insert taps
tapcell -distance $::env(TAP_DISTANCE_UM) -tapcell_master $::env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y $halo

# Routing layers
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock met3-$::env(MAX_LAYER)
$block setMinRoutingLayer [[$tech findLayer $::env(MIN_LAYER)] getRoutingLevel]
$block setMaxRoutingLayer [[$tech findLayer $::env(MAX_LAYER)] getRoutingLevel]

# Edges for pins
proc span {low high} {
  return [format "%.2f-%.2f" $low $high]
}
set west_box [[dict get $macro_of west] getBBox]
set east_box [[dict get $macro_of east] getBBox]
set north_box [[dict get $macro_of north_west] getBBox]
set south_west_box [[dict get $macro_of south_west] getBBox]
set south_east_box [[dict get $macro_of south_east] getBBox]
set west_low [expr {[$west_box yMin] / double($dbu) - $halo}]
set west_high [expr {[$west_box yMax] / double($dbu) + $halo}]
set east_low [expr {[$east_box yMin] / double($dbu) - $halo}]
set east_high [expr {[$east_box yMax] / double($dbu) + $halo}]
set north_end [expr {[$north_box xMin] / double($dbu) - $halo}]
set south_end [expr {[$south_west_box xMin] / double($dbu) - $halo}]
set south_start [expr {[$south_east_box xMax] / double($dbu) + $halo}]
set channel_low [expr {[$south_west_box xMax] / double($dbu) + $halo}]
set channel_high [expr {[$south_east_box xMin] / double($dbu) - $halo}]

# Place the core clock mid-south in the channel between the south macros
set clock_x [snap $middle_x 0.46]
place_pin -pin_name core_clk -layer met2 -location [list $clock_x 0] -pin_size {0.28 2.0} -force_to_die_boundary

# Pin regions by edge
proc ports_like {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach term [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$term getName]]} { lappend names [$term getName] }
    }
  }
  if {$names eq ""} { error "floorplan: no port matches $patterns" }
  return $names
}
set_io_pin_constraint -pin_names [ports_like {gate_*}] -region left:[span $core_y0 $west_low]
set_io_pin_constraint -pin_names [ports_like {plant_*}] -region left:[span $west_high $core_y1]
set_io_pin_constraint -pin_names [ports_like {phase_*}] -region right:[span $core_y0 $east_low]
set_io_pin_constraint -pin_names [ports_like {torque_*}] -region right:[span $east_high $core_y1]
set_io_pin_constraint -pin_names [ports_like {reg_* host_clk host_rst_n}] -region top:[span $core_x0 $north_end]
set_io_pin_constraint -pin_names [ports_like {core_rst_n scan_mode scan_en}] -region bottom:[span $channel_low $channel_high]
set_io_pin_constraint -pin_names [ports_like {scan_in*}] -region bottom:[span $core_x0 $south_end]
set_io_pin_constraint -pin_names [ports_like {scan_out*}] -region bottom:[span $south_start $core_x1]
place_pins -hor_layers met3 -ver_layers met2 -min_distance 2 -min_distance_in_tracks

# Save
write_db $build/2_floorplan.odb
report_stage 2_floorplan
