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

# Find macros by role
# Each row lists its macros from the core's west edge to its east edge, with the free end left for logic.
set rows {
  north {u_sine_table MY u_map_current_even MY u_map_current_odd R0}
  south {u_map_inductance_even R180 u_map_inductance_odd MX u_switch_sets MX}
}
set macro_of {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {[lsearch -exact $::env(SRAM_MACROS) [$master getName]] < 0} {
    error "floorplan: unexpected macro [$inst getName] ([$master getName])"
  }
  if {![regexp {^(\w+)\W+u_macro$} [$inst getName] -> wrapper]} {
    error "floorplan: macro [$inst getName] has no wrapper"
  }
  if {[dict exists $macro_of $wrapper]} { error "floorplan: two macros in $wrapper" }
  dict set macro_of $wrapper $inst
}
set planned [concat {*}[lmap {row macros} $rows { dict keys $macros }]]
if {[lsort [dict keys $macro_of]] ne [lsort $planned]} {
  error "floorplan: macros [lsort [dict keys $macro_of]], plan $planned"
}

# Measure instances with scan twins
set scan_pairs {dfxtp sdfxtp dfrtp sdfrtp dfstp sdfstp dfrtn sdfrtn}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  foreach {plain scan} $scan_pairs {
    if {[regsub "__${plain}_" [$master getName] "__${scan}_" twin]} {
      set twin_master [[ord::get_db] findMaster $twin]
      if {$twin_master ne "NULL"} { set master $twin_master }
    }
  }
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}

# Estimate taps over the rows left free
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL)]
foreach library [[ord::get_db] getLibs] {
  if {[set site [$library findSite $::env(SITE)]] ne "NULL"} break
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]
set tap_fraction [expr {[$tap_master getWidth] / double($dbu) / (2.0 * $::env(TAP_DISTANCE_UM))}]
set halo $::env(HALO_UM)
set blocked 0.0
dict for {wrapper inst} $macro_of {
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set blocked [expr {$blocked + ($width + 2 * $halo) * ($height + $halo)}]
}

# Size the core for the utilization target at the die's aspect ratio
# Utilization counts every instance over the core, so the taps in the free rows are part of the target.
set core_area [expr {($cell_area + $macro_area - $tap_fraction * $blocked) / ($::env(UTILIZATION) - $tap_fraction)}]
set margin_x [snap $::env(DIE_MARGIN_UM) $site_width]
set margin_y [snap $::env(DIE_MARGIN_UM) $row_height]
set aspect $::env(ASPECT)
set extra [expr {2 * ($aspect * $margin_y - $margin_x)}]
set core_height [expr {(-$extra + sqrt($extra * $extra + 4 * $aspect * $core_area)) / (2 * $aspect)}]
set core_height [snap $core_height $row_height]
set die_height [expr {$core_height + 2 * $margin_y}]
set core_width [snap [expr {$aspect * $die_height - 2 * $margin_x}] $site_width]
set die_width [expr {$core_width + 2 * $margin_x}]
puts [format "floorplan: cells with scan %.0f um2, macros %.0f um2, blocked with halos %.0f um2, taps %.2f%%" \
  $cell_area $macro_area $blocked [expr {100 * $tap_fraction}]]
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

# Place the macro rows
# North macros face their port-0 data pins south and south macros north. Port-0 address and control pins lie on the
# macro's west edge in R0, so the two macros of a map are mirrored about the channel between them, and the first
# macro of each row turns them toward the next channel rather than the core edge. The north row starts at the west
# core edge and the south row ends at the east one.
set channel $::env(CHANNEL_UM)
set step [expr {$grid / double($dbu)}]
set placed {}
foreach {row macros} $rows {
  set widths [lmap {wrapper orient} $macros { expr {[[[dict get $macro_of $wrapper] getMaster] getWidth] / double($dbu)} }]
  set length [expr {[tcl::mathop::+ {*}$widths] + ([llength $widths] - 1) * $channel}]
  set x [expr {$row eq "north" ? $core_x0 : $core_x1 - $length}]
  foreach {wrapper orient} $macros {
    set inst [dict get $macro_of $wrapper]
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set y [expr {$row eq "north" ? $core_y1 - $height : $core_y0}]
    $inst setOrient $orient
    $inst setLocation [expr {round([snap $x $step] * $dbu)}] [expr {round([snap $y $step] * $dbu)}]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "floorplan: %-5s %-32s %-4s %.3f %.3f to %.3f %.3f" $row [$inst getName] $orient \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    dict lappend placed $row $inst
    set x [expr {$x + $width + $channel}]
  }
}

# Check macros against each other and the core
set boxes {}
dict for {wrapper inst} $macro_of {
  set box [$inst getBBox]
  foreach value [list [$box xMin] [$box yMin]] {
    if {$value % $grid != 0} { error "floorplan: $wrapper macro off the manufacturing grid" }
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: $wrapper macro outside the core"
  }
  lappend boxes $wrapper $box
}
foreach {wrapper box} $boxes {
  foreach {other other_box} $boxes {
    if {$wrapper >= $other} continue
    set gap_x [expr {max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax])}]
    set gap_y [expr {max([$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax])}]
    set gap [expr {max($gap_x, $gap_y) / double($dbu)}]
    if {$gap < $channel - 0.01} { error [format "floorplan: %.1f um between %s and %s (at least %g)" $gap $wrapper $other $channel] }
  }
}
set band_low [tcl::mathfunc::max {*}[lmap inst [dict get $placed south] { expr {[[$inst getBBox] yMax] / double($dbu) + $halo} }]]
set band_high [tcl::mathfunc::min {*}[lmap inst [dict get $placed north] { expr {[[$inst getBBox] yMin] / double($dbu) - $halo} }]]
puts [format "floorplan: band %.2f to %.2f um, %.2f um tall" $band_low $band_high [expr {$band_high - $band_low}]]

# Keep cells out of the halos, in global placement too
dict for {wrapper inst} $macro_of {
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
# Clock nets stay on met3 and met4, where the trunk rule applies.
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CLOCK_LAYERS)
$block setMinRoutingLayer [[$tech findLayer $::env(MIN_LAYER)] getRoutingLevel]
$block setMaxRoutingLayer [[$tech findLayer $::env(MAX_LAYER)] getRoutingLevel]

# Find the free row ends and the south channels
proc span {low high} {
  return [format "%.2f-%.2f" $low $high]
}
proc x_range {inst} {
  set box [$inst getBBox]
  return [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box xMax] / double($::dbu)}]]
}
set north [dict get $placed north]
set south [dict get $placed south]
set north_free [expr {[lindex [x_range [lindex $north end]] 1] + $halo}]
set south_free [expr {[lindex [x_range [lindex $south 0]] 0] - $halo}]
set south_channels {}
for {set index 0} {$index < [llength $south] - 1} {incr index} {
  lappend south_channels [list [expr {[lindex [x_range [lindex $south $index]] 1] + $halo}] \
    [expr {[lindex [x_range [lindex $south $index+1]] 0] - $halo}]]
}
set die_middle [expr {$die_width / 2}]
set south_channels [lsort -command {apply {{a b} {
  upvar 1 die_middle middle
  expr {abs(([lindex $a 0] + [lindex $a 1]) / 2 - $middle) < abs(([lindex $b 0] + [lindex $b 1]) / 2 - $middle) ? -1 : 1}
}}} $south_channels]
lassign [lindex $south_channels 0] clock_low clock_high
lassign [lindex $south_channels end] out_low out_high
puts [format "floorplan: clock channel %.2f to %.2f um, scan output channel %.2f to %.2f um" $clock_low $clock_high $out_low $out_high]

# Place the core clock in the south channel nearest the middle
set clock_x [snap [expr {($clock_low + $clock_high) / 2}] 0.46]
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
set band_middle [expr {($band_low + $band_high) / 2}]
set west_high [expr {[lindex [lmap inst $north { expr {[[$inst getBBox] yMin] / double($dbu)} }] 0] - $halo}]
set east_low [expr {[[[lindex $south end] getBBox] yMax] / double($dbu) + $halo}]
set_io_pin_constraint -pin_names [ports_like {gate_*}] -region left:[span $core_y0 $band_middle]
set_io_pin_constraint -pin_names [ports_like {plant_*}] -region left:[span $band_middle $west_high]
set_io_pin_constraint -pin_names [ports_like {phase_*}] -region right:[span $east_low $band_middle]
set_io_pin_constraint -pin_names [ports_like {torque_*}] -region right:[span $band_middle $core_y1]
set_io_pin_constraint -pin_names [ports_like {reg_* host_clk host_rst_n}] -region top:[span $north_free $core_x1]
set_io_pin_constraint -pin_names [ports_like {core_rst_n scan_mode scan_en scan_in*}] -region bottom:[span $core_x0 $south_free]
set_io_pin_constraint -pin_names [ports_like {scan_out*}] -region bottom:[span $out_low $out_high]
place_pins -hor_layers met3 -ver_layers met2 -min_distance 2 -min_distance_in_tracks

# Save
write_db $build/2_floorplan.odb
report_stage 2_floorplan
