# Timing ECO on the extracted result of the first ECO round
# The first round repairs on the routed parasitics of the nets that it leaves alone, and the nets that it creates or
# changes have none until they are routed; its reroute then moved the worst setup slack from +0.001 to -0.959 ns
# (run K, runs/routed_pass.rst). This round reads that round's block extracted at every corner, repairs slew,
# capacitance, setup and hold again, legalizes only what it changed, reroutes the touched nets and repairs antennas.
source flow/common.tcl
source flow/channels.tcl
source flow/corners.tcl
source flow/eco_procs.tcl
read_db $build/10_eco.odb
read_corner_views {slow fast}
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set_wire_models
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]
set reports $build/reports
set stage 10_eco_timing
set summary $reports/$stage.summary.txt

# Start from the routed guides, so that the global router follows every edit
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Read the parasitics and count what is open
read_parasitics $build/10_eco
set router_violations [router_violations $reports/10_eco.summary.txt]
set items [open_items]
if {$router_violations > 0} { dict set items router $router_violations }
set before [corner_slacks]
read_constraints shift
set_propagated_clock [all_clocks]
set shift_before [corner_slacks]
foreach name [sta::scenes] {
  if {[sta::worst_slack_scene [sta::find_scene $name] min] < 0} { dict set items shift_hold_$name 1 }
}
read_constraints func
set_propagated_clock [all_clocks]
puts "eco_timing: before\n$before\nshift\n$shift_before"
puts "eco_timing: open items [expr {[dict size $items] ? $items : {none}}]"

# Keep the first round's block when nothing is open
proc keep_block {why} {
  file copy -force $::build/10_eco.odb $::build/$::stage.odb
  foreach corner [dict keys $::eco_rc] {
    file copy -force $::build/10_eco.$corner.spef $::build/$::stage.$corner.spef
  }
  set handle [open $::summary w]
  puts $handle "changed_cells 0"
  puts $handle "rerouted_nets 0"
  puts $handle "router_violations $::router_violations"
  puts $handle "before\n$::before"
  close $handle
  puts "eco_timing: $why, $::stage.odb is 10_eco.odb"
  exit
}
if {[dict size $items] == 0} { keep_block "nothing to fix" }

# Buffer the far loads of drivers over the data transition limit
# The first round's gate cloning put two copies next to their loads on the driver's own net, 370 um from an
# a211oi_4 in run L, and the resizer times the nets that it changes on wire-load estimates, so it saw neither the
# 316 fF nor the 5.2 ns edge (setup -5.315 ns after the round). On extracted parasitics the resizer cannot buffer such
# a net itself (RSZ-0075), so a buffer beside each driver over the limit takes its loads farther than 50 um.
proc buffer_far_loads {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set far [expr {50 * $dbu}]
  set report $::build/reports/10_eco_timing.slew.txt
  report_check_types -max_slew -violators > $report
  set handle [open $report]
  set text [read $handle]
  close $handle
  set drivers {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_pins -quiet [string map {\\ {}} $name]] }
    if {$pin eq "" || [$pin net] eq "NULL"} continue
    foreach driver [get_pins -quiet -of_objects [$pin net] -filter "direction == output"] {
      dict set drivers [get_full_name $driver] $driver
    }
  }
  set count 0
  dict for {name driver} $drivers {
    set inst [sta::sta_to_db_inst [$driver instance]]
    if {[[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    set loads {}
    foreach load [get_pins -quiet -of_objects [$driver net] -filter "direction == input"] {
      lassign [[sta::sta_to_db_inst [$load instance]] getLocation] lx ly
      if {abs($lx - $x) + abs($ly - $y) > $far} { lappend loads $load }
    }
    if {[llength $loads] == 0} continue
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -load_pins $loads \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name far_$count \
      -net_name far_${count}_net
    puts "eco_timing: $name drives [llength $loads] loads beyond 50 um through a new buffer"
    incr count
  }
  return $count
}

# Repair, legalize and find what changed
# Setup repair runs without gate cloning or buffer removal here, since both make nets that carry no extracted
# parasitics until the reroute.
lassign [snapshot] cells_before nets_before
set far_buffers [buffer_far_loads]
puts "eco_timing: $far_buffers drivers over the transition limit given a buffer for their far loads"
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(CAP_MARGIN_PCT)
set worst [sta::worst_slack_cmd max]
for {set call 1} {$call <= 3} {incr call} {
  repair_timing -setup -skip_gate_cloning -skip_buffer_removal -setup_margin $::env(SETUP_MARGIN_NS) \
    -max_passes $::env(ECO_MAX_PASSES) -verbose
  set now [sta::worst_slack_cmd max]
  puts "eco_timing: setup repair call $call, worst slack [format %.3f [sta::time_sta_ui $now]] ns"
  if {$now >= 0 || $now - $worst < 10e-12} break
  set worst $now
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS) -max_passes $::env(ECO_MAX_PASSES) -verbose
read_constraints shift
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS) -max_passes $::env(ECO_MAX_PASSES) -verbose
set shift_after [corner_slacks]
read_constraints func
set_propagated_clock [all_clocks]
legalize_changed $cells_before
lassign [changes_since $cells_before $nets_before $reports/10_eco.drc.rpt] changed removed reroute
puts "eco_timing: [llength $changed] cells added or changed, $removed removed, [llength $reroute] nets to reroute"
if {[llength $changed] == 0 && $removed == 0 && [llength $reroute] == 0} { keep_block "the repair changed nothing" }

# Reroute the touched nets and repair antennas
# Beyond 200 touched nets the whole block is routed again on its guides, as in the first round. On run K's ECO
# result an incremental route of this round's 1,153 nets found unchanged reset pins without access at each of four
# attempts and stopped with DRT-1231 in its second iteration.
lassign [reroute_nets $reroute 200 $stage $::env(ECO_ANTENNA_ROUNDS)] relaxed full_reroute antennas overflow
set violations [drt::detailed_route_num_drvs]

# Timing after the round, on the block extracted at every corner
write_and_extract $stage
set after [corner_slacks]
lassign [clock_slew_session $build/$stage.odb $build/$stage.typical.spef $reports/$stage.clock_slew.txt] \
  clock_slew_over clock_slew_after
set handle [open $summary w]
puts $handle "far_load_buffers $far_buffers"
puts $handle "changed_cells [llength $changed]"
puts $handle "removed_cells $removed"
puts $handle "rerouted_nets [llength $reroute]"
puts $handle "full_reroute $full_reroute"
puts $handle "trunks_relaxed $relaxed"
puts $handle "global_route_overflow $overflow"
puts $handle "router_violations $violations"
puts $handle "antenna_nets $antennas"
puts $handle [format "clock_pin_slew_typical %.4f after, %d pins over %.3f" $clock_slew_after $clock_slew_over \
  $clock_slew_limit]
puts $handle "before\n$before"
puts $handle "after\n$after"
puts $handle "shift before\n$shift_before"
puts $handle "shift after repair, before legalization and routing\n$shift_after"
close $handle
report_round $stage
puts "eco_timing: after\n$after"
puts "eco_timing: $violations router violations, $antennas nets over the antenna ratio"
