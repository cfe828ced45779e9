# Global route
source flow/common.tcl
source flow/channels.tcl
source flow/corners.tcl
read_db $build/7_cts.odb
read_corner_views {slow fast}
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set_wire_models
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]
set reports $build/reports

# Read the total overflow from the last final congestion table in a log
proc final_overflow {log} {
  set handle [open $log]
  set text [read $handle]
  close $handle
  set overflow ""
  set found 0
  foreach line [split $text \n] {
    if {[string match "*Final congestion report*" $line]} { set found 1 }
    if {$found && [regexp {^Total\s.*\s(\d+)\s*$} $line -> total]} {
      set overflow $total
      set found 0
    }
  }
  return $overflow
}

# Set layers and capacity
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Find the clock trunks
set trunk_nets [lmap net [$block getNets] { if {[$net getNonDefaultRule] eq "NULL"} continue; set net }]
if {[llength $trunk_nets] == 0} { error "global_route: no net carries the clock trunk rule" }

# Route
# Congestion is allowed here so that the overflow is reported and checked below instead of stopping the router.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
tee -file $reports/8_grt.route.log [list global_route -allow_congestion -verbose \
  -congestion_iterations $::env(GRT_ITERATIONS) -congestion_report_file $reports/8_grt.congestion.rpt]

# Draw the congestion map
# It is drawn before the overflow is judged, so that a failing route leaves its picture.
set options {}
foreach control {Rows/unithd Tracks/Pref {Tracks/Non Pref} Nets/Power Nets/Ground Layers/met4 Layers/met5 Layers/via4} {
  lappend options -display_option [list $control false]
}
save_image -resolution $::env(IMAGE_UM_PER_PIXEL) {*}$options -display_option {{Heat Maps/Routing Congestion} true} \
  $reports/8_grt.congestion.png
set overflow [final_overflow $reports/8_grt.route.log]
if {$overflow eq ""} { error "global_route: no final congestion table in $reports/8_grt.route.log" }
set handle [open $reports/8_grt.overflow.txt w]
puts $handle "overflow $overflow"
close $handle
puts "global_route: overflow $overflow"
if {$overflow > $::env(GRT_MAX_OVERFLOW)} {
  error "global_route: overflow $overflow over $::env(GRT_MAX_OVERFLOW), see $reports/8_grt.congestion.rpt"
}

# Take the trunk rule off during repair
# The resizer's incremental routing stopped on a clock net with a rule (GRT-0183), and it leaves clock nets alone,
# so the trunks keep the guides routed with their rule.
set trunk_rules {}
foreach net $trunk_nets {
  dict set trunk_rules [$net getName] [$net getNonDefaultRule]
  $net setNonDefaultRule NULL
}

# Repair timing on global-route parasitics
# Routes lengthen nets beyond the placement estimate, so slew, setup and hold are repaired here and the changed nets
# routed again.
# The resizer reroutes what it changes, and the nets that legalization moves are routed again after it.
estimate_parasitics -global_routing
puts "global_route: before repair\n[corner_slacks]"
repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(CAP_MARGIN_PCT)
# Setup repair stops at its pass limit with endpoints left, and a further call starts from the new netlist. On run
# K's tree three calls gave -1.583, -1.054 and -0.944 ns, so it is called up to six times while it gains 10 ps.
set worst [sta::worst_slack_cmd max]
for {set call 1} {$call <= 6} {incr call} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN_NS) -repair_tns $::env(REPAIR_TNS_PCT) \
    -max_passes $::env(REPAIR_MAX_PASSES)
  set now [sta::worst_slack_cmd max]
  puts "global_route: setup repair call $call, worst slack [format %.3f [sta::time_sta_ui $now]] ns"
  if {$now >= 0 || $now - $worst < 10e-12} break
  set worst $now
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS) -max_passes $::env(REPAIR_MAX_PASSES)
global_route -start_incremental
# Wire buffers that repair puts over a macro can lie farther from a row than the default search reaches.
clear_channels
detailed_placement -max_displacement {600 600}
tee -file $reports/8_grt.repair_route.log [list global_route -end_incremental -allow_congestion \
  -congestion_report_file $reports/8_grt.repair_congestion.rpt]

# Route again from scratch when the repair's incremental route leaves congestion
# On run M's two-root tree the incremental route after repair ended congested (GRT-0115), and the antenna repair on
# that route state left the router without routes, so the stage stopped at its timing report (EST-0005). A full
# route of the repaired placement, with the trunk rule on as in the first route, starts clean.
set handle [open $reports/8_grt.repair_route.log]
set congested [string match *GRT-0115* [read $handle]]
close $handle
if {$congested} {
  dict for {name rule} $trunk_rules {
    [$block findNet $name] setNonDefaultRule $rule
  }
  tee -file $reports/8_grt.reroute.log [list global_route -allow_congestion -verbose \
    -congestion_iterations $::env(GRT_ITERATIONS) -congestion_report_file $reports/8_grt.reroute_congestion.rpt]
  set overflow [final_overflow $reports/8_grt.reroute.log]
  if {$overflow eq ""} { error "global_route: no final congestion table in $reports/8_grt.reroute.log" }
  set handle [open $reports/8_grt.overflow.txt a]
  puts $handle "overflow_after_repair $overflow"
  close $handle
  puts "global_route: the repair's incremental route left congestion, full route again, overflow $overflow"
  if {$overflow > $::env(GRT_MAX_OVERFLOW)} {
    error "global_route: overflow $overflow after repair, see $reports/8_grt.reroute_congestion.rpt"
  }
  foreach net $trunk_nets {
    $net setNonDefaultRule NULL
  }
}
estimate_parasitics -global_routing
puts "global_route: after repair\n[corner_slacks]"

# Lift the channel fences for decap and antenna repair
# Both commands put cells in the channels too, and the legalizer inside repair_antennas cannot place a cell that
# joins no fence inside one, so the fences are lifted here and rebuilt after the repair with those cells as members.
set fences {}
foreach region [$block getRegions] {
  if {![string match channel_* [$region getName]]} continue
  set box [lindex [$region getBoundaries] 0]
  set members {}
  foreach group [$region getGroups] {
    lappend members {*}[$group getInsts]
    odb::dbGroup_destroy $group
  }
  lappend fences [list [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $members]
  odb::dbRegion_destroy $region
}

# Insert decap at the drop hot spots
# Decap goes in before detailed routing, because cells added beside routed wires can break li1 spacing to pin
# access. It follows the timing repair, because the resizer stops on cells added after its parasitics were estimated.
# Capacitances are the gate areas in the kit's netlists at about 8.3 fF/um2.
set_pdnsim_net_voltage -net $::env(POWER_NET) -voltage 1.6
analyze_power_grid -net $::env(POWER_NET) -source_type STRAPS
set cells_before [llength [$block getInsts]]
insert_decap -target_cap $::env(DECAP_TARGET_PF) -cells {
  sky130_fd_sc_hd__decap_12 0.056 sky130_fd_sc_hd__decap_8 0.034 sky130_fd_sc_hd__decap_6 0.023
  sky130_fd_sc_hd__decap_4 0.012 sky130_fd_sc_hd__decap_3 0.007
}
global_connect
puts "global_route: [expr {[llength [$block getInsts]] - $cells_before}] decap cells for $::env(DECAP_TARGET_PF) pF"

# Repair antennas on the global routes
set diodes 0
if {$::env(ANTENNA_ITERATIONS) > 0} {
  tee -file $reports/8_grt.antenna.log [list repair_antennas $::env(DIODE_CELL) \
    -iterations $::env(ANTENNA_ITERATIONS) -ratio_margin $::env(ANTENNA_MARGIN_PCT)]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(DIODE_CELL)} { incr diodes }
  }
  puts "global_route: $diodes antenna diodes"
  set overflow [final_overflow $reports/8_grt.antenna.log]
  if {$overflow ne "" && $overflow > $::env(GRT_MAX_OVERFLOW)} {
    error "global_route: overflow $overflow after antenna repair"
  }
}

# Rebuild the channel fences
set joined 0
foreach fence $fences {
  lassign $fence name box members
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst $members { $group addInst $inst }
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![regexp {__(decap|diode)_} [[$inst getMaster] getName]]} continue
    set cell [$inst getBBox]
    if {[$cell xMax] <= $x0 || [$cell xMin] >= $x1 || [$cell yMax] <= $y0 || [$cell yMin] >= $y1} continue
    $group addInst $inst
    incr joined
  }
}
puts "global_route: [llength $fences] channel fences rebuilt, $joined decap and diode cells joined them"

# Give the trunks their rule back
dict for {name rule} $trunk_rules {
  [$block findNet $name] setNonDefaultRule $rule
}
puts "global_route: [dict size $trunk_rules] trunk nets take their rule again"

# Check the result
global_connect
require_supplies
# Drop the tie cells' padding before the check, because decap fills the sites beside them and only logic cells
# break the spacing rule there.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose
if {![grt::have_routes]} { error "global_route: the router holds no routes after antenna repair" }
write_db $build/8_grt.odb
report_stage 8_grt

# Timing on global-route parasitics
estimate_parasitics -global_routing
set handle [open $reports/8_grt.timing.txt w]
puts $handle [corner_slacks]
close $handle
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_grt.electrical.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap input fanout} \
  -digits 3 > $reports/8_grt.paths.txt
puts "global_route: timing\n[exec cat $reports/8_grt.timing.txt]"
