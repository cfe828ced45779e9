# Routed-database ECO
source flow/common.tcl
source flow/channels.tcl
source flow/corners.tcl
source flow/eco_procs.tcl
read_db $build/9_route.odb
read_corner_views {slow fast}
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set_wire_models
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]
set reports $build/reports
set summary $reports/10_eco.summary.txt
file delete -force $reports/10_eco.drc.rpt

# Extract the routed database at every corner
extract_corners $build/9_route.odb $build/9_route
lassign [clock_slew_session $build/9_route.odb $build/9_route.typical.spef $reports/9_route.clock_slew.txt] \
  clock_slew_over clock_slew_before slow_clock_drivers

# Strengthen the tree cells over the limit
# These edits come before the parasitics are read, because the resizer refuses to work on a block that was edited
# outside it since (EST-0104). The timing repair below takes up the change of latency.
proc stronger_cell {master} {
  if {![regexp {^(.*_)(\d+)$} $master -> stem size]} { return "" }
  foreach bigger {2 4 8 12 16} {
    if {$bigger <= $size} continue
    set candidate [[ord::get_db] findMaster $stem$bigger]
    if {$candidate ne "NULL" && [lsearch -glob -nocase $::env(DONT_USE) [$candidate getName]] < 0} {
      return [$candidate getName]
    }
  }
  return ""
}

# Split the load of a tree cell that has no stronger cell of its kind
# A copy of the cell beside it, on the same inputs, takes the half of its clock pins that lies farther along the
# longer side, so the latency stays that of the cell. A copy joins its cell's fence.
proc split_clock_cell {inst} {
  set block [ord::get_db_block]
  set output ""
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { set output $term }
  }
  if {$output eq ""} { return 0 }
  set sinks {}
  foreach term [[$output getNet] getITerms] {
    if {![$term isInputSignal]} continue
    set box [$term getBBox]
    lappend sinks [list $term [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $sinks] < 2} { return 0 }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set moved [lrange $sorted [expr {[llength $sorted] / 2}] end]
  set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split]
  set net [odb::dbNet_create $block [$inst getName]_split_net]
  $net setSigType CLOCK
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      [$copy findITerm [[$term getMTerm] getName]] connect [$term getNet]
    }
  }
  [$copy findITerm [[$output getMTerm] getName]] connect $net
  # The copy's net is a trunk net where its cell's is
  set rule [[$output getNet] getNonDefaultRule]
  if {$rule ne "NULL"} { $net setNonDefaultRule $rule }
  foreach sink $moved {
    [lindex $sink 0] disconnect
    [lindex $sink 0] connect $net
  }
  set x [expr {[tcl::mathop::+ {*}[lmap sink $moved { lindex $sink 1 }]] / [llength $moved]}]
  set y [expr {[tcl::mathop::+ {*}[lmap sink $moved { lindex $sink 2 }]] / [llength $moved]}]
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  if {[$inst getGroup] ne "NULL"} { [$inst getGroup] addInst $copy }
  return 1
}

# Start from the routed guides
# The global router follows every later edit from here, so that the nets of split tree cells get guides too. Split
# before it, 13 such nets had none and were left open by the detailed router (run K, runs/routed_pass.rst).
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Choose the tree cells
# Cells upsized for clock-pin slew may grow further in the balance but never shrink below their new cell.
lassign [snapshot] cells_before nets_before
set floors {}
dict for {name master} $slow_clock_drivers {
  set bigger [stronger_cell $master]
  if {$bigger ne ""} { lappend floors $name $bigger }
}
lassign [clock_balance_session $build/9_route.odb $build/9_route.slow.spef $floors \
  $reports/9_route.clock_balance.txt] tree_early tree_late balanced_early balanced_late balance_swaps
puts [format "eco: tree at slow %.3f to %.3f ns, %.3f to %.3f ns after balancing %d cells" $tree_early $tree_late \
  $balanced_early $balanced_late [dict size $balance_swaps]]

# Strengthen, split and balance the tree cells
set upsized 0
set split 0
dict for {name master} $slow_clock_drivers {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco: no tree cell $name" }
  if {[dict exists $floors $name]} {
    $inst swapMaster [[ord::get_db] findMaster [dict get $floors $name]]
    incr upsized
  } elseif {[dict exists $balance_swaps $name]} {
    continue
  } elseif {[split_clock_cell $inst]} {
    incr split
  } else {
    puts "eco: $name ($master) has neither a stronger cell nor a load to split"
  }
}
dict for {name master} $balance_swaps {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco: no tree cell $name" }
  $inst swapMaster [[ord::get_db] findMaster $master]
}
puts "eco: $upsized tree cells upsized and $split split for clock-pin slew at typical"

# Read the parasitics and count what is open
read_repair_parasitics $build/9_route
set router_violations [router_violations $reports/9_route.drc.txt]
set items [open_items]
if {$router_violations > 0} { dict set items router $router_violations }
if {$clock_slew_over > 0} { dict set items clock_slew $clock_slew_over }
set before [corner_slacks]
puts "eco: before\n$before"
puts "eco: open items [expr {[dict size $items] ? $items : {none}}]"

# Leave the database alone when nothing is open
if {[dict size $items] == 0} {
  file copy -force $build/9_route.odb $build/10_eco.odb
  foreach corner [dict keys $eco_rc] { file copy -force $build/9_route.$corner.spef $build/10_eco.$corner.spef }
  set handle [open $summary w]
  copy_drc_report 9_route 10_eco
  puts $handle "changed_cells 0"
  puts $handle "rerouted_nets 0"
  puts $handle "router_violations 0"
  puts $handle "before\n$before"
  close $handle
  puts "eco: nothing to fix, 10_eco.odb is 9_route.odb"
  exit
}


# Useful skew
# A setup miss whose capture register's clock arrives before the latest sink of the tree can be taken up by
# delaying that register's clock. For each leaf net, the registers that capture a setup miss are moved behind a new
# clock buffer, chosen from the cells below by the delay that it adds at the slow corner. The delay stays within
# what the registers' launched paths have to spare at setup and their captured paths at hold, and it keeps every
# register's arrival at or below the latest sink, so insertion delay and skew do not grow. The leaf net then drives a
# clock buffer, which makes it a trunk net, so it takes the trunk rule; run K gave it the rule only where no register
# stayed on it, and 42 of 45 such nets were left without (runs/routed_pass.rst).
set skew_cells {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkdlybuf4s15_2
  sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_2}
set skew_slew_limit 0.18
proc pin_slew {pin} {
  set vertex [lindex [$pin vertices] 0]
  return [expr {max([$vertex slew rise max], [$vertex slew fall max])}]
}
proc useful_skew {} {
  global skew_cells skew_slew_limit block
  set margin [expr {$::env(SETUP_MARGIN_NS)}]
  set hold_margin [expr {$::env(HOLD_MARGIN_NS)}]
  # Setup misses at register data pins; the path ends are read before any other query, which frees them
  set ends {}
  foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0 \
      -sort_by_slack] {
    lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  set latest 0.0
  foreach pin [all_registers -clock_pins] {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  set groups {}
  foreach end $ends {
    lassign $end name slack
    if {[string first / $name] < 0} continue
    set pin [get_pins $name]
    if {[get_property $pin lib_pin_name] ni {D DE}} continue
    set inst [$pin instance]
    set clock_pins [get_pins -of_objects $inst -filter is_clock]
    if {[llength $clock_pins] != 1} continue
    set net [sta::sta_to_db_net [[lindex $clock_pins 0] net]]
    dict lappend groups [$net getName] [list $inst [lindex $clock_pins 0] $slack]
  }
  set inserted 0
  set index 0
  dict for {net members} $groups {
    set need 0.0
    set room 1e9
    set hold_room 1e9
    set pins {}
    set xs {}
    set ys {}
    foreach member $members {
      lassign $member inst clock_pin slack
      set need [expr {max($need, $margin - $slack)}]
      foreach out [get_pins -of_objects $inst -filter "direction == output"] {
        set spare [get_property $out slack_max]
        if {$spare ne "INF"} { set room [expr {min($room, $spare - $margin)}] }
      }
      foreach data [get_pins -of_objects $inst -filter "direction == input"] {
        if {[get_property $data lib_pin_name] ni {D DE}} continue
        set spare [get_property $data slack_min]
        if {$spare ne "INF"} { set hold_room [expr {min($hold_room, $spare - $hold_margin)}] }
      }
      set room [expr {min($room, $latest - [get_property $clock_pin arrival_max_rise])}]
      lappend pins $clock_pin
      set odb_inst [sta::sta_to_db_inst $inst]
      lappend xs [[$odb_inst getBBox] xMin]
      lappend ys [[$odb_inst getBBox] yMin]
    }
    if {$room < 0.05 || $hold_room < 0.02} {
      puts [format "eco: no useful skew on %s, %.3f ns needed, %.3f to spare at setup and %.3f at hold" $net $need \
        $room $hold_room]
      continue
    }
    set probe [lindex $pins 0]
    set base_late [get_property $probe arrival_max_rise]
    set base_early [get_property $probe arrival_min_rise]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set dbu [$block getDbUnitsPerMicron]
    # The resizer appends a number to the names given
    set buffer [insert_buffer -buffer_cell [lindex $skew_cells 0] -load_pins $pins \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name skew_$index \
      -net_name skew_${index}_net]
    set name [get_full_name $buffer]
    if {[$block findInst $name] eq "NULL"} { error "eco: no buffer $name after insert_buffer" }
    incr index
    # Take the fastest cell that covers the miss, or else the slowest that fits
    set best ""
    set best_added 0.0
    foreach cell $skew_cells {
      replace_cell [get_cells $name] $cell
      set added [expr {[get_property $probe arrival_max_rise] - $base_late}]
      set early [expr {[get_property $probe arrival_min_rise] - $base_early}]
      set slew [tcl::mathfunc::max {*}[lmap pin $pins { pin_slew $pin }]]
      if {$added > $room || $early > $hold_room || $slew > $skew_slew_limit * 1e-9} break
      set best $cell
      set best_added $added
      if {$added >= $need} break
    }
    if {$best eq "" || $best_added < 0.03} {
      remove_buffers [get_cells $name]
      if {[$block findInst $name] ne "NULL"} { error "eco: $name could not be removed" }
      continue
    }
    replace_cell [get_cells $name] $best
    assign_ndr -ndr clock_trunk -net $net
    [[[$block findInst $name] findITerm X] getNet] setSigType CLOCK
    incr inserted
    puts [format "eco: useful skew %s on %s, %d registers, %s adds %.3f ns of %.3f needed, %.3f to spare" \
      $name $net [llength $pins] $best $best_added $need $room]
  }
  return $inserted
}
# Delay the earliest registers
# A leaf clock gate on one or two registers is fastest as its weakest cell, so the balance cannot slow it. Registers
# of core_clk whose clock arrives more than the skew budget before the latest sink are moved behind a clock delay cell
# of their own, one for each leaf net, as for useful skew, within their captured paths' hold slack at the fast corner.
set skew_budget 0.5
proc delay_early_registers {} {
  global skew_cells skew_slew_limit skew_budget block
  set hold_margin [expr {$::env(HOLD_MARGIN_NS)}]
  set clock_pins [all_registers -clock [get_clocks core_clk] -clock_pins]
  set latest 0.0
  foreach pin $clock_pins {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  set floor [expr {$latest - $skew_budget}]
  set groups {}
  foreach pin $clock_pins {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} continue
    if {[get_property $pin arrival_max_rise] >= $floor} continue
    dict lappend groups [[sta::sta_to_db_net [$pin net]] getName] $pin
  }
  set inserted 0
  set index 0
  dict for {net pins} $groups {
    set first 1e9
    set last 0.0
    set hold_room 1e9
    set xs {}
    set ys {}
    foreach pin $pins {
      set arrival [get_property $pin arrival_max_rise]
      set first [expr {min($first, $arrival)}]
      set last [expr {max($last, $arrival)}]
      set inst [$pin instance]
      foreach data [get_pins -of_objects $inst -filter "direction == input"] {
        if {[get_property $data lib_pin_name] in {CLK CLK_N GATE clk0 clk1}} continue
        set spare [get_property $data slack_min]
        if {$spare ne "INF"} { set hold_room [expr {min($hold_room, $spare - $hold_margin)}] }
      }
      set box [[sta::sta_to_db_inst $inst] getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
    set need [expr {$floor - $first}]
    set room [expr {$latest - $last}]
    if {$hold_room < 0.02} {
      puts [format "eco: no delay on %s, %.3f ns early, %.3f ns to spare at hold" $net $need $hold_room]
      continue
    }
    set probe [lindex $pins 0]
    set base_late [get_property $probe arrival_max_rise]
    set base_early [get_property $probe arrival_min_rise]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set dbu [$block getDbUnitsPerMicron]
    set buffer [insert_buffer -buffer_cell [lindex $skew_cells 0] -load_pins $pins \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name early_$index \
      -net_name early_${index}_net]
    set name [get_full_name $buffer]
    if {[$block findInst $name] eq "NULL"} { error "eco: no buffer $name after insert_buffer" }
    incr index

    # Take the fastest cell that lifts the registers to the budget, or else the slowest that fits
    set best ""
    set best_added 0.0
    foreach cell $skew_cells {
      replace_cell [get_cells $name] $cell
      set added [expr {[get_property $probe arrival_max_rise] - $base_late}]
      set early [expr {[get_property $probe arrival_min_rise] - $base_early}]
      set slew [tcl::mathfunc::max {*}[lmap pin $pins { pin_slew $pin }]]
      if {$added > $room || $early > $hold_room || $slew > $skew_slew_limit * 1e-9} break
      set best $cell
      set best_added $added
      if {$added >= $need} break
    }
    if {$best eq "" || $best_added < 0.03} {
      remove_buffers [get_cells $name]
      if {[$block findInst $name] ne "NULL"} { error "eco: $name could not be removed" }
      continue
    }
    replace_cell [get_cells $name] $best
    assign_ndr -ndr clock_trunk -net $net
    [[[$block findInst $name] findITerm X] getNet] setSigType CLOCK
    incr inserted
    puts [format "eco: early registers %s on %s, %d registers, %s adds %.3f ns of %.3f needed" $name $net \
      [llength $pins] $best $best_added $need]
  }
  return $inserted
}
set delayed [delay_early_registers]
puts "eco: $delayed delay cells for early registers"

# Time the block in full again
# On run N's block the worst slack read -5.453 ns after these insertions, where every path end read -1.115 ns.
sta::find_timing_cmd 1
puts "eco: after the tree edits\n[corner_slacks]"

set skewed [useful_skew]
puts "eco: $skewed useful-skew buffers"

# Repair, legalize and find what changed
set shift_after [repair_block]
legalize_changed $cells_before
lassign [changes_since $cells_before $nets_before $reports/9_route.drc.rpt] changed removed reroute
puts "eco: [llength $changed] cells added or changed, $removed removed, [llength $reroute] nets to reroute"

# Leave the database alone when the repair changed nothing
if {[llength $changed] == 0 && $removed == 0 && [llength $reroute] == 0} {
  file copy -force $build/9_route.odb $build/10_eco.odb
  foreach corner [dict keys $eco_rc] { file copy -force $build/9_route.$corner.spef $build/10_eco.$corner.spef }
  set handle [open $summary w]
  copy_drc_report 9_route 10_eco
  puts $handle "changed_cells 0"
  puts $handle "rerouted_nets 0"
  puts $handle "router_violations $router_violations"
  puts $handle "before\n$before"
  close $handle
  puts "eco: the repair changed nothing, 10_eco.odb is 9_route.odb"
  exit
}

# Reroute the touched nets
# Antennas are left to the timing round, which routes the block again after its own repair.
lassign [reroute_nets $reroute 200 10_eco 0] relaxed full_reroute antennas overflow
set violations [drt::detailed_route_num_drvs]

# Timing after the ECO, on the block extracted at every corner
write_and_extract 10_eco
set after [corner_slacks]
lassign [clock_slew_session $build/10_eco.odb $build/10_eco.typical.spef $reports/10_eco.clock_slew.txt] \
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
puts $handle "clock_tree_cells_upsized $upsized"
puts $handle "clock_tree_cells_split $split"
puts $handle "useful_skew_buffers $skewed"
puts $handle "early_register_delay_cells $delayed"
puts $handle [format "clock_tree_slow_before_balance %.4f %.4f" $tree_early $tree_late]
puts $handle [format "clock_tree_slow_balanced %.4f %.4f, %d cells" $balanced_early $balanced_late \
  [dict size $balance_swaps]]
puts $handle [format "clock_pin_slew_typical %.4f before %.4f after, %d pins over %.3f after" $clock_slew_before \
  $clock_slew_after $clock_slew_over $clock_slew_limit]
puts $handle "before\n$before"
puts $handle "after\n$after"
puts $handle "shift after repair, before legalization and routing\n$shift_after"
close $handle
report_round 10_eco
puts "eco: after\n$after"
puts "eco: $violations router violations, $antennas nets over the antenna ratio"
