# Closing ECO round on the routed block: repair on the extraction, reroute only what changed
# The timing passes route every signal net again, and each such route moves the worst paths' nets: run O2's second
# pass estimated +0.056 ns and routed -0.643 ns (runs/run_o.rst). This round keeps every wire that it does not touch.
# It buffers small nets whose loads see slow edges on the extraction, repairs slew, capacitance, setup and hold on
# the extraction with placement estimates for the nets that it changes, legalizes only what it changed, and writes
# the block with the changed nets' wires removed and their guides updated (ECO_FIX_STAGE_unrouted.odb). The route,
# the antenna rounds and the extraction follow in sessions of their own (flow/eco_fix.sh).
#
# The round leaves alone what its incremental route could not take back cleanly:
# * clock nets, the tree cells, clock gates and the registers' cells, so that the tree stays as it is. The route
#   keeps the clock nets' wires, except the trunk nets', which it routes again from their guides
#   (flow/eco_fix_route.tcl). The exceptions are a tree cell whose register clock pins see more than the flow's
#   clock-pin slew limit at typical, which takes the next stronger cell of its kind, and in the balancing rounds the
#   tree cells that the balance resizes; their nets are routed again;
# * nets of more than ECO_FIX_KEEP_LOADS loads and their drivers. A rerouted net needs an access point at each of its
#   pins among the kept wires of its neighbours, and run O's incremental route of 1,204 touched nets stopped on
#   DRT-1231 at RESET_B pins of unchanged registers on the reset nets that it had touched (runs/run_o.rst).
source flow/common.tcl
source flow/channels.tcl
source flow/corners.tcl
source flow/eco_procs.tcl
source flow/decap_room.tcl
foreach name {ECO_FIX_INPUT ECO_FIX_STAGE ECO_FIX_BALANCE ECO_FIX_SETUP_MARGIN_NS ECO_FIX_SLOW_NET_NS
    ECO_FIX_SLOW_NET_LOADS ECO_FIX_SLOW_NET_WIRE_PF ECO_FIX_KEEP_LOADS} {
  if {![info exists ::env($name)]} { error "eco_fix: $name is not set" }
}
set input $::env(ECO_FIX_INPUT)
set stage $::env(ECO_FIX_STAGE)
read_db $build/$input.odb
read_corner_views {slow fast}
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set_wire_models
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports
file delete -force $build/${stage}_unrouted.odb $reports/$stage.kept $reports/$stage.reroute.txt \
  $reports/$stage.before.txt

# Start from the routed guides, so that the global router follows every edit
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Setup repair without the buffering move
# With the global router's incremental mode on, the buffering move of the setup repair builds a net's buffer tree
# from the router's routes, which it loads from the guides that the last detailed route saved. On run R2's first
# round the second round's repair stopped there with RSZ-0074 on net _08617_ (a route to 1 of its 4 loads,
# runs/run_r2.rst). Started only after the repair, the incremental mode cannot follow it: the repair's first pin
# swap then crashed in the router's callbacks (signal 11 in GlobalRouter::addDirtyNet). The round's setup repair
# therefore sizes and swaps pins but does not buffer; the first round on run R2 inserted 6 setup buffers, and the
# second round's first ten moves, sizing and swaps only, took its estimate from -0.326 to -0.012 ns.
rename repair_timing repair_timing_with_buffering
proc repair_timing {args} {
  if {[lsearch -exact $args -setup] >= 0} { lappend args -skip_buffering }
  repair_timing_with_buffering {*}$args
}

# Upsize the tree cells that drive register clock pins over the clock-pin slew limit at typical
# The timing passes' balance may weaken a leaf gate that is early at slow and whose pins were within the limit before
# the pass's full route; run W's second pass left sdlclkp_1 gates at up to 0.230 ns at typical, against the flow's
# 0.135 ns and sign-off's 150 ps. Each such cell takes the next stronger cell of its kind outside DONT_USE, as in the
# timing passes (flow/eco_timing.tcl), and is legalized and routed again with the round's other changes. The swaps
# come before the parasitics are read, because the resizer refuses a block edited outside it since (EST-0104), and
# before the dont-touch marks, which bar a change of master (ODB-0368).
proc next_stronger_cell {master} {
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
  set stronger [next_stronger_cell $master]
  if {$stronger ne $master} { dict set floors $name $stronger }
}

# Balance the tree at slow on the input's extraction
# The timing passes balance before a full reroute, which moves the tree again: run W's second pass planned 2.737 to
# 3.414 ns and routed 2.818 to 3.770 ns (runs/run_w.rst). A round keeps the tree's wires, so the first two rounds
# (ECO_FIX_BALANCE) balance again while the skew or the latest sink is over its target, and the last two repair what
# the balance leaves: a strengthened delay cell loads the leaf gate above it, which can then exceed the typical slew
# limit. The unit gates and stage buffers on the root nets stay as they are, because both root nets came out 306
# and 771 um longer after the second pass had resized their loads. The cells upsized for clock-pin slew are floors,
# and a balance that gains less than the trim tolerance is dropped.
set round_skew_target 0.55
set round_late_target 3.45
set ::env(CLOCK_BALANCE_FIRST_LEVEL) 3
lassign [clock_balance_session $build/$input.odb $build/$input.slow.spef $floors \
  $reports/$stage.clock_balance.txt] tree_early tree_late balanced_early balanced_late balance_swaps
set tree_skew [expr {$tree_late - $tree_early}]
set balanced_skew [expr {$balanced_late - $balanced_early}]
set gain [expr {max($tree_skew - $balanced_skew, $tree_late - $balanced_late)}]
set over [expr {$tree_skew > $round_skew_target || $tree_late > $round_late_target}]
if {$::env(ECO_FIX_BALANCE) && $over && $gain >= $::env(CTS_TRIM_TOLERANCE_NS) && $balanced_skew <= $tree_skew && \
    $balanced_late <= max($tree_late, $::clock_balance_target)} {
  set clock_balanced [dict size $balance_swaps]
} else {
  set clock_balanced 0
  set balance_swaps {}
}
dict for {name master} $floors {
  if {![dict exists $balance_swaps $name]} { dict set balance_swaps $name $master }
}
set clock_upsized 0
dict for {name master} $balance_swaps {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco_fix: no tree cell $name" }
  set current [[$inst getMaster] getName]
  if {$current eq $master} continue
  $inst swapMaster [[ord::get_db] findMaster $master]
  if {[dict exists $floors $name]} {
    puts "eco_fix: $name $current upsized to $master for clock-pin slew"
    incr clock_upsized
  }
}
puts [format "eco_fix: clock-pin slew at typical %.4f ns before, %d pins over %.3f ns, %d tree cells upsized" \
  $clock_slew_before $clock_slew_over $clock_slew_limit $clock_upsized]
puts [format "eco_fix: tree at slow %.3f to %.3f ns, balance plans %.3f to %.3f ns, %d cells balanced" $tree_early \
  $tree_late $balanced_early $balanced_late $clock_balanced]

# Objects the round leaves alone
proc load_count {net} {
  set count 0
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} { incr count }
  }
  return $count
}
set kept_nets {}
set kept_insts {}
set clock_nets 0
set wide_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set type [$net getSigType]
  if {$type eq "CLOCK"} {
    incr clock_nets
  } elseif {$type eq "SIGNAL" && [load_count $net] > $::env(ECO_FIX_KEEP_LOADS)} {
    incr wide_nets
  } else {
    continue
  }
  dict set kept_nets [$net getName] 1
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { dict set kept_insts [[$term getInst] getName] 1 }
  }
}
# Registers keep their cells: no cell of a register's family may be chosen in this round. A dont-touch mark on the
# registers themselves would also bar buffers before their data pins (RSZ-3017).
set register_families {}
foreach inst [all_registers] {
  set master [get_property $inst ref_name]
  if {[regexp {^(.*_)\d+$} $master -> stem]} { dict set register_families $stem 1 }
}
foreach stem [dict keys $register_families] {
  set_dont_use [get_lib_cells */${stem}*]
}
proc sta_net {name} { get_nets [string map {\\ {}} $name] }
proc sta_cell {name} { get_cells [string map {\\ {}} $name] }
set_dont_touch [lmap name [dict keys $kept_nets] { sta_net $name }]
set_dont_touch [lmap name [dict keys $kept_insts] { sta_cell $name }]
puts "eco_fix: $clock_nets clock nets and $wide_nets nets of more than $::env(ECO_FIX_KEEP_LOADS) loads kept, with\
[dict size $kept_insts] drivers; register families [join [dict keys $register_families] {, }] not chosen"

# Read the parasitics and count what is open
read_repair_parasitics $build/$input
set items [open_items]
if {$clock_upsized > 0} { dict set items clock_slew $clock_upsized }
if {$clock_balanced > 0} { dict set items clock_tree $clock_balanced }
set before [corner_slacks]
read_constraints shift
set_propagated_clock [all_clocks]
set shift_before [corner_slacks]
foreach name [sta::scenes] {
  if {[sta::worst_slack_scene [sta::find_scene $name] min] < 0} { dict set items shift_hold_$name 1 }
}
read_constraints func
set_propagated_clock [all_clocks]
set handle [open $reports/$stage.before.txt w]
puts $handle "before\n$before"
puts $handle "shift before\n$shift_before"
close $handle
puts "eco_fix: before\n$before\nshift\n$shift_before"
puts "eco_fix: open items [expr {[dict size $items] ? $items : {none}}]"
if {[dict size $items] == 0} {
  set handle [open $reports/$stage.kept w]
  puts $handle "nothing to fix"
  close $handle
  puts "eco_fix: nothing to fix, $stage.odb will be $input.odb"
  exit
}

# Buffer small nets with slow edges at their driver
# The resizer plans a net's repair on its pins' placement, so a net whose route detours keeps its driver: on run O2's
# block _92828_, one load behind an o21ai_4 with 0.109 pF of wire, gave 1.195 ns at the load and 1.119 ns of delay on
# the worst setup path, and it and two more such nets held all 8 slew misses of sign-off (runs/run_q.rst). A net of
# at most ECO_FIX_SLOW_NET_LOADS loads whose loads see more than ECO_FIX_SLOW_NET_NS at slow on the extraction, and
# whose wire holds ECO_FIX_SLOW_NET_WIRE_PF or more, gets a buffer beside its driver, buf_8 above 0.05 pF and buf_4
# below, which then drives the whole wire. Without the wire bound, a bound of 0.8 ns took 425 nets on run O2's
# block, most of them with a few fF of wire behind a weak gate, where a buffer beside the gate gains nothing.
proc buffer_slow_nets {} {
  global block dbu kept_nets kept_insts
  set buffered 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength [$net getBTerms]] > 0} continue
    if {[dict exists $kept_nets [$net getName]]} continue
    set driver ""
    set loads {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term } elseif {[$term isInputSignal]} { lappend loads $term }
    }
    if {$driver eq "" || [llength $loads] == 0 || [llength $loads] > $::env(ECO_FIX_SLOW_NET_LOADS)} continue
    if {[llength [lmap term $loads { if {![dict exists $kept_insts [[$term getInst] getName]]} continue; set term }]]} {
      continue
    }
    if {[[[$driver getInst] getMaster] isBlock]} continue
    set pins [lmap term $loads { get_pins [string map {\\ {}} [[$term getInst] getName]]/[[$term getMTerm] getName] }]
    set slew 0.0
    foreach pin $pins {
      set vertex [lindex [$pin vertices] 0]
      set slew [expr {max($slew, [$vertex slew rise max], [$vertex slew fall max])}]
    }
    if {$slew < $::env(ECO_FIX_SLOW_NET_NS) * 1e-9} continue
    set cap [[sta_net [$net getName]] wire_capacitance [sta::find_scene slow] max]
    if {$cap < $::env(ECO_FIX_SLOW_NET_WIRE_PF) * 1e-12} continue
    set cell [expr {$cap > 0.05e-12 ? "sky130_fd_sc_hd__buf_8" : "sky130_fd_sc_hd__buf_4"}]
    set box [[$driver getInst] getBBox]
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pins \
      -location [list [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
      -buffer_name slow_net_$buffered -net_name slow_net_${buffered}_net]
    puts [format "eco_fix: %s (%s) takes the %d loads of %s, %.3f pF of wire, %.3f ns at the loads" \
      [get_full_name $buffer] $cell [llength $pins] [$net getName] [expr {$cap * 1e12}] [expr {$slew * 1e9}]]
    incr buffered
  }
  sta::find_timing_cmd 1
  return $buffered
}
set slow_nets [buffer_slow_nets]
puts "eco_fix: $slow_nets small nets with slow edges buffered at their driver"

# Repair, legalize and find what changed
set ::env(SETUP_MARGIN_NS) $::env(ECO_FIX_SETUP_MARGIN_NS)
set shift_after [repair_block]
clear_decap_room $cells_before
legalize_changed $cells_before

# Put back resized cells that the legalizer moved far
# The repair resizes a cell where it stands, and where the row has no room for the larger cell the legalizer moves it
# instead. In run Y's second closing round a nand4_4, an xor2_4 and a nand2_8 of the worst path moved 114 to 136 um,
# and setup at slow fell from -0.322 to -1.607 ns once routed. A cell resized by the repair that moved more than
# ECO_FIX_MOVE_UM takes its former cell and place again, and the other changed cells are legalized around it. Tree
# cells keep the round's clock swaps.
# With ECO_FIX_ROOM set, such a cell first returns to its place at its new size, and the unchanged cells within
# ECO_FIX_ROOM_UM of it in its row and the rows beside it may move to make room. Only cells on no kept net and in no
# fence are freed, so no kept wire opens. The rounds put back the same two cells again and again on run Y, because
# the rows around the worst paths are full.
proc far_moved {cells_before tree_swaps} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set far {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict exists $tree_swaps $name]} continue
    lassign [dict get $cells_before $name] master x y orient
    if {[[$inst getMaster] getName] eq $master} continue
    lassign [$inst getLocation] now_x now_y
    set move [expr {double(abs($now_x - $x) + abs($now_y - $y)) / $dbu}]
    if {$move > $::env(ECO_FIX_MOVE_UM)} { dict set far $name $move }
  }
  return $far
}
proc room_cells {cells_before names kept_nets} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($::env(ECO_FIX_ROOM_UM) * $dbu)}]
  set boxes {}
  foreach name $names {
    set box [[$block findInst $name] getBBox]
    set rows [expr {[$box yMax] - [$box yMin]}]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $rows}] [expr {[$box xMax] + $reach}] \
      [expr {[$box yMax] + $rows}]]
  }
  set room {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || [$inst getGroup] ne "NULL"} continue
    if {![dict exists $cells_before $name] || [lsearch -exact $names $name] >= 0} continue
    if {[regexp {__(decap|diode|fill|tapvpwrvgnd)_} [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set near 0
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} { set near 1; break }
    }
    if {!$near} continue
    set kept 0
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [dict exists $kept_nets [$net getName]]} { set kept 1; break }
    }
    if {!$kept} { lappend room $name }
  }
  return $room
}
proc restore_moved {cells_before tree_swaps kept_nets} {
  set block [ord::get_db_block]
  set far [far_moved $cells_before $tree_swaps]
  if {$::env(ECO_FIX_ROOM) && [dict size $far] > 0} {
    dict for {name move} $far {
      lassign [dict get $cells_before $name] master x y orient
      set inst [$block findInst $name]
      $inst setOrient $orient
      $inst setLocation $x $y
    }
    set room [room_cells $cells_before [dict keys $far] $kept_nets]
    clear_decap_room $cells_before
    legalize_changed [dict remove $cells_before {*}$room]
    set kept [far_moved $cells_before $tree_swaps]
    set dbu [$block getDbUnitsPerMicron]
    set farthest 0.0
    foreach name $room {
      lassign [dict get $cells_before $name] master x y orient
      lassign [[$block findInst $name] getLocation] now_x now_y
      set farthest [expr {max($farthest, double(abs($now_x - $x) + abs($now_y - $y)) / $dbu)}]
    }
    puts [format "eco_fix: %d resized cells moved far, %d cells around them freed and moved %.1f um at most, %d\
resized cells placed within %s um" [dict size $far] [llength $room] $farthest \
      [expr {[dict size $far] - [dict size $kept]}] $::env(ECO_FIX_MOVE_UM)]
    set far $kept
  }
  dict for {name move} $far {
    lassign [dict get $cells_before $name] master x y orient
    set inst [$block findInst $name]
    set current [[$inst getMaster] getName]
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setOrient $orient
    $inst setLocation $x $y
    puts [format "eco_fix: %s back from %s to %s, %.1f um from its place" $name $current $master $move]
  }
  if {[dict size $far] > 0} { legalize_changed $cells_before }
  return [dict size $far]
}
set restored [restore_moved $cells_before $balance_swaps $kept_nets]
puts "eco_fix: $restored resized cells put back"
lassign [changes_since $cells_before $nets_before $reports/$input.drc.rpt] changed removed reroute
set kept_touched [llength [lmap name $reroute { if {![dict exists $kept_nets $name]} continue; set name }]]
puts "eco_fix: [llength $changed] cells added or changed, $removed removed, [llength $reroute] nets to reroute,\
$kept_touched of them kept nets"

# Clear the marks, so that the final block carries no dont-touch
unset_dont_touch [lmap name [dict keys $kept_nets] { sta_net $name }]
unset_dont_touch [lmap name [dict keys $kept_insts] { sta_cell $name }]

# Remove the changed nets' wires and route them globally again
foreach name $reroute {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
tee -file $reports/$stage.global_route.log [list global_route -end_incremental -allow_congestion \
  -congestion_iterations $::env(GRT_ITERATIONS) -congestion_report_file $reports/$stage.congestion.rpt]
set handle [open $reports/$stage.global_route.log]
set text [read $handle]
close $handle
set relaxed [llength [regexp -all -inline {GRT-0273[^\n]*} $text]]
puts "eco_fix: incremental global route, trunk rule relaxed on $relaxed nets"
set unguided {}
foreach name $reroute {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2 || [llength [$net getGuides]] > 0} continue
  lappend unguided $name
}
if {[llength $unguided] > 0} {
  error "eco_fix: [llength $unguided] nets to reroute have no guides after the global route: [lrange $unguided 0 9]"
}

set handle [open $reports/$stage.reroute.txt w]
puts $handle "changed_cells [llength $changed]"
puts $handle "removed_cells $removed"
puts $handle "rerouted_nets [llength $reroute]"
puts $handle "kept_nets_rerouted $kept_touched"
puts $handle "slow_nets_buffered $slow_nets"
puts $handle "clock_cells_upsized $clock_upsized"
puts $handle [format "clock_tree_slow %.4f %.4f, balance plan %.4f %.4f, %d cells balanced" $tree_early $tree_late \
  $balanced_early $balanced_late $clock_balanced]
puts $handle "trunks_relaxed $relaxed"
puts $handle "shift after repair, before legalization and routing\n$shift_after"
puts $handle "nets"
foreach name $reroute { puts $handle $name }
close $handle
write_db $build/${stage}_unrouted.odb
puts "eco_fix: $stage\_unrouted.odb written"
