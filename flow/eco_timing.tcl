# Timing ECO on the extracted result of the first ECO round
# The first round's reroute moves the wires of every net that it routes again, so its result is extracted at every
# corner and repaired once more with the same repair (slew, capacitance, setup and hold), on the same parasitics: the
# extraction, and placement estimates for the nets that the repair changes. It legalizes only what it changed,
# reroutes the touched nets and repairs antennas.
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
read_repair_parasitics $build/10_eco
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

# Buffer the drivers of detoured nets
# The resizer plans a net's buffering on its pins' placement, so it never buffers a net that the router detoured. Run
# N's _44334_ joins two pins 109 um apart with 526 um of wire (0.12 pF), and its a2111oi_4 driver gave 2.67 ns of
# slew after both rounds. A net whose wire exceeds twice its pins' half-perimeter by 200 um or more and whose loads
# see more than 0.8 ns at slow gets a buffer beside its driver, which then drives the detour.
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set last {}
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      if {$last ne ""} { set length [expr {$length + abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}] }
      set last [list $x $y]
    }
  }
  return $length
}
proc buffer_detours {} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set buffered 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set driver ""
    set loads {}
    set xs {}
    set ys {}
    foreach term [$net getITerms] {
      set box [$term getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$term isOutputSignal]} { set driver $term } elseif {[$term isInputSignal]} { lappend loads $term }
    }
    if {$driver eq "" || [llength $loads] == 0 || [llength [$net getBTerms]] > 0} continue
    set perimeter [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set length [wire_length $net]
    if {$length < 2 * $perimeter + 200 * $dbu} continue
    set pins [lmap term $loads { get_pins [string map {\\ {}} [[$term getInst] getName]]/[[$term getMTerm] getName] }]
    set slew 0.0
    foreach pin $pins {
      set vertex [lindex [$pin vertices] 0]
      set slew [expr {max($slew, [$vertex slew rise max], [$vertex slew fall max])}]
    }
    if {$slew < 0.8e-9} continue
    set box [[$driver getInst] getBBox]
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $pins \
      -location [list [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
      -buffer_name detour_$buffered -net_name detour_${buffered}_net]
    puts [format "eco_timing: %s takes the loads of %s, %.0f um of wire over %.0f um of pins, %.3f ns at the loads" \
      [get_full_name $buffer] [$net getName] [expr {double($length) / $dbu}] [expr {double($perimeter) / $dbu}] \
      [expr {$slew * 1e9}]]
    incr buffered
  }
  sta::find_timing_cmd 1
  return $buffered
}

# Repair, legalize and find what changed
lassign [snapshot] cells_before nets_before
set detours [buffer_detours]
puts "eco_timing: $detours detoured nets buffered at their driver"
set shift_after [repair_block]
legalize_changed $cells_before
lassign [changes_since $cells_before $nets_before $reports/10_eco.drc.rpt] changed removed reroute
puts "eco_timing: [llength $changed] cells added or changed, $removed removed, [llength $reroute] nets to reroute"
if {[llength $changed] == 0 && $removed == 0 && [llength $reroute] == 0 && ![dict exists $items antenna]} {
  keep_block "the repair changed nothing"
}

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
puts $handle "changed_cells [llength $changed]"
puts $handle "removed_cells $removed"
puts $handle "rerouted_nets [llength $reroute]"
puts $handle "full_reroute $full_reroute"
puts $handle "trunks_relaxed $relaxed"
puts $handle "global_route_overflow $overflow"
puts $handle "router_violations $violations"
puts $handle "antenna_nets $antennas"
puts $handle "detoured_nets_buffered $detours"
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
