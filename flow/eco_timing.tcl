# Timing ECO pass on the extracted result of the round before
# Each routed-database round moves the wires of the nets that it routes again, so its result is extracted at every
# corner and repaired once more with the same repair (slew, capacitance, setup and hold), on the same parasitics: the
# extraction, and placement estimates for the nets that the repair changes. A pass legalizes only what it changed,
# reroutes the touched nets, repairs antennas, and is run twice after the first round (flow/route.mk): ECO_PASS_INPUT
# names the stage that it reads and ECO_PASS_STAGE the stage that it writes.
source flow/common.tcl
source flow/channels.tcl
source flow/corners.tcl
source flow/eco_procs.tcl
foreach name {ECO_PASS_INPUT ECO_PASS_STAGE ECO_PASS_ANTENNA_ROUNDS ECO_PASS_SETUP_MARGIN_NS} {
  if {![info exists ::env($name)]} { error "eco_timing: $name is not set" }
}
set input $::env(ECO_PASS_INPUT)
set stage $::env(ECO_PASS_STAGE)
read_db $build/$input.odb
read_corner_views {slow fast}
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set_wire_models
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]
set reports $build/reports
set summary $reports/$stage.summary.txt
file delete -force $reports/$stage.drc.rpt

# Start from the routed guides, so that the global router follows every edit
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Strengthen and rebalance the tree on the input's extraction
# Tree cells that drive a clock pin over the typical slew limit take the next stronger cell of their kind, and the
# balance may not make them weaker than that. The first round balances the tree on the routed block, and its full
# reroute then moves the clock wires again: run N's first round left 0.792 ns of skew at slow, where its balance had
# planned 0.500 ns (runs/run_n.rst). A pass therefore balances again when the skew at slow exceeds pass_skew_target
# and the balance lowers it; its own full reroute moves the tree again (runs/run_o.rst). The
# swaps come before the parasitics are read, because the resizer refuses a block edited outside it since (EST-0104).
# A pass changes only the leaf gates, leaf buffers and delay cells (level 5 and below), whose nets are short. Run W's
# second pass also resized unit gates and area buffers, and the global router then detoured both root nets and two
# switch branch nets by 306 to 986 um, which took the tree from a plan of 2.737 to 3.414 ns to 2.818 to 3.770 ns;
# the closing rounds balance the upper levels on kept wires instead (flow/eco_fix.tcl).
set pass_skew_target 0.55
set ::env(CLOCK_BALANCE_FIRST_LEVEL) 5
proc stronger_cell {master} {
  if {![regexp {^(.*_)(\d+)$} $master -> stem size]} { return $master }
  foreach bigger {2 4 8 12 16} {
    if {$bigger <= $size} continue
    set candidate [[ord::get_db] findMaster $stem$bigger]
    if {$candidate ne "NULL" && [lsearch -glob -nocase $::env(DONT_USE) [$candidate getName]] < 0} {
      return [$candidate getName]
    }
  }
  return $master
}
lassign [snapshot] cells_before nets_before
lassign [clock_slew_session $build/$input.odb $build/$input.typical.spef $reports/$stage.clock_slew_before.txt] \
  clock_slew_over clock_slew_before slow_clock_drivers
set floors {}
dict for {name master} $slow_clock_drivers {
  dict set floors $name [stronger_cell $master]
}
lassign [clock_balance_session $build/$input.odb $build/$input.slow.spef $floors \
  $reports/$stage.clock_balance.txt] tree_early tree_late balanced_early balanced_late balance_swaps
set tree_skew [expr {$tree_late - $tree_early}]
set balanced_skew [expr {$balanced_late - $balanced_early}]
set balanced 0
set upsized 0
if {$tree_skew > $pass_skew_target && $balanced_skew < $tree_skew && [dict size $balance_swaps] > 0} {
  set balanced [dict size $balance_swaps]
} else {
  set balance_swaps {}
}
dict for {name master} $floors {
  if {![dict exists $balance_swaps $name]} { dict set balance_swaps $name $master }
}
dict for {name master} $balance_swaps {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco_timing: no tree cell $name" }
  if {[[$inst getMaster] getName] eq $master} continue
  $inst swapMaster [[ord::get_db] findMaster $master]
  if {[dict exists $floors $name]} { incr upsized }
}
puts [format "eco_timing: tree at slow %.3f to %.3f ns, balance plans %.3f to %.3f ns, %d cells balanced, %d upsized \
for clock-pin slew" $tree_early $tree_late $balanced_early $balanced_late $balanced $upsized]

# Read the parasitics and count what is open
read_repair_parasitics $build/$input
set router_violations [router_violations $reports/$input.summary.txt]
set items [open_items]
if {$router_violations > 0} { dict set items router $router_violations }
if {$balanced + $upsized > 0} { dict set items clock_tree [expr {$balanced + $upsized}] }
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

# Keep the input block when nothing is open
proc keep_block {why} {
  file copy -force $::build/$::input.odb $::build/$::stage.odb
  foreach corner [dict keys $::eco_rc] {
    file copy -force $::build/$::input.$corner.spef $::build/$::stage.$corner.spef
  }
  copy_drc_report $::input $::stage
  set handle [open $::summary w]
  puts $handle "changed_cells 0"
  puts $handle "rerouted_nets 0"
  puts $handle "router_violations $::router_violations"
  puts $handle "antenna_nets 0"
  puts $handle "before\n$::before"
  close $handle
  puts "eco_timing: $why, $::stage.odb is $::input.odb"
  exit
}
if {[dict size $items] == 0} { keep_block "nothing to fix" }

# Buffer the drivers of detoured nets
# The resizer plans a net's buffering on its pins' placement, so it never buffers a net that the router detoured. Run
# N's _44334_ joins two pins 109 um apart with 526 um of wire (0.12 pF), and its a2111oi_4 driver gave 2.67 ns of
# slew after both rounds. A net of at most three loads whose wire exceeds twice its pins' half-perimeter by 200 um or
# more and whose loads see more than 0.8 ns at slow gets a buffer beside its driver, which then drives the detour.
# Wider nets are split by split_wide_nets below: on run N2, a buf_8 so placed on two scan-enable nets of 49 and 55
# loads still drove 1.7 and 1.9 mm of wire, and their loads held 106 of sign-off's 188 slew misses (runs/run_o.rst).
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
    if {$driver eq "" || [llength $loads] == 0 || [llength $loads] > 3 || [llength [$net getBTerms]] > 0} continue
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

# Split the loads of wide nets with slow edges
# A net of four loads or more whose loads see more than 0.8 ns at slow on the extraction has its loads cut in two
# along the longer side of their box, again and again, until each group holds at most split_loads loads within
# split_span_um of half-perimeter. Each group gets a buffer at its centre, which the driver then drives: the wires
# behind the new buffers are short wherever the router takes them, and the driver's net holds only the buffers.
set split_loads 12
set split_span_um 250
proc load_groups {loads dbu} {
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $::split_loads && $width + $height <= $::split_span_um * $dbu} { return [list $loads] }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [load_groups [lrange $sorted 0 [expr {$half - 1}]] $dbu] [load_groups [lrange $sorted $half end] $dbu]]
}
proc split_wide_nets {} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set nets 0
  set buffers 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength [$net getBTerms]] > 0} continue
    set driver ""
    set loads {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      } elseif {[$term isInputSignal]} {
        set box [$term getBBox]
        set pin [get_pins [string map {\\ {}} [[$term getInst] getName]]/[[$term getMTerm] getName]]
        lappend loads [list $pin [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    if {$driver eq "" || [llength $loads] < 4} continue
    set slew 0.0
    foreach load $loads {
      set vertex [lindex [[lindex $load 0] vertices] 0]
      set slew [expr {max($slew, [$vertex slew rise max], [$vertex slew fall max])}]
    }
    if {$slew < 0.8e-9} continue
    set groups [load_groups $loads $dbu]
    if {[llength $groups] < 2} continue
    foreach group $groups {
      set x [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / [llength $group]}]
      set cell [expr {[llength $group] > 6 ? "sky130_fd_sc_hd__buf_8" : "sky130_fd_sc_hd__buf_4"}]
      insert_buffer -buffer_cell $cell -load_pins [lmap load $group { lindex $load 0 }] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name split_$buffers \
        -net_name split_${buffers}_net
      incr buffers
    }
    puts [format "eco_timing: %s split into %d groups of its %d loads, %.0f um of wire, %.3f ns at the loads" \
      [$net getName] [llength $groups] [llength $loads] [expr {double([wire_length $net]) / $dbu}] [expr {$slew * 1e9}]]
    incr nets
  }
  sta::find_timing_cmd 1
  return [list $nets $buffers]
}

# Repair, legalize and find what changed
set detours [buffer_detours]
puts "eco_timing: $detours detoured nets buffered at their driver"
lassign [split_wide_nets] split_nets split_buffers
puts "eco_timing: $split_nets wide nets split with $split_buffers buffers"
# The setup repair aims ECO_PASS_SETUP_MARGIN_NS above zero, so that the incremental route may take some of it
set ::env(SETUP_MARGIN_NS) $::env(ECO_PASS_SETUP_MARGIN_NS)
set shift_after [repair_block]
legalize_changed $cells_before
lassign [changes_since $cells_before $nets_before $reports/$input.drc.rpt] changed removed reroute
puts "eco_timing: [llength $changed] cells added or changed, $removed removed, [llength $reroute] nets to reroute"
if {[llength $changed] == 0 && $removed == 0 && [llength $reroute] == 0 && ![dict exists $items antenna]} {
  keep_block "the repair changed nothing"
}

# Reroute the touched nets and repair antennas
# Every signal net, the clock nets among them, is routed again on its guides whenever a pass touches a net. On run O's
# first pass an incremental route of 1,204 touched nets stopped with DRT-1231 on RESET_B pins of unchanged sdfrtp_1
# registers, one or two at a time over three attempts, and the full route that followed in the same session kept the
# failed attempt's 15,210 violations through every iteration. Run O's second pass kept the wires of the 2,541 clock
# nets that it did not touch and routed the others again: the router reported no violation, but sign-off found 110
# of those clock nets open and 282 minimum-area markers on their met3 and met4 wires (runs/run_o.rst).
lassign [reroute_nets $reroute 0 $stage $::env(ECO_PASS_ANTENNA_ROUNDS)] relaxed full_reroute antennas overflow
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
puts $handle "wide_nets_split $split_nets with $split_buffers buffers"
puts $handle [format "clock_tree_slow %.4f %.4f, balance plan %.4f %.4f, %d cells balanced, %d upsized" \
  $tree_early $tree_late $balanced_early $balanced_late $balanced $upsized]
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
