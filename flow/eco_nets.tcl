# Slow-net round on the last closing round's result: split or repeat nets of four to ECO_FIX_KEEP_LOADS loads whose
# loads see more than ECO_FIX_SLOW_NET_NS at slow on the extraction
# The closing rounds buffer slow nets of at most ECO_FIX_SLOW_NET_LOADS loads, and the resizer plans a wider net's
# repair on its pins' placement, so a wider net that the router detoured, or that is merely long, keeps its slow edge.
# Run W's second timing pass routed the scan-enable net net23977 (13 loads, 481 um of half-perimeter) with 3,702 um of
# wire, 2.58 ns at its clock gates' SCE pins at slow, and left the scan-mode net net23396 (11 loads, a buf_16 driving
# 1,885 um) at 1.04 ns; sign-off times both ports' nets although its modes hold them constant. The loads of such a
# net are cut in two along the longer side of their box until each group holds at most 12 loads within 250 um of
# half-perimeter, as in the timing passes (flow/eco_timing.tcl). With two groups or more, each group gets a buffer at
# its centre. With one group, the net gets a repeater halfway between its driver and the group's centre. Nothing
# else changes, so the round legalizes only the new buffers and reroutes only their nets; the route, antenna rounds
# and extraction are the closing round's own sessions (flow/eco_round.sh).
source flow/common.tcl
source flow/channels.tcl
source flow/corners.tcl
source flow/eco_procs.tcl
source flow/decap_room.tcl
foreach name {ECO_FIX_INPUT ECO_FIX_STAGE ECO_FIX_SLOW_NET_NS ECO_FIX_KEEP_LOADS} {
  if {![info exists ::env($name)]} { error "eco_nets: $name is not set" }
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

set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
lassign [snapshot] cells_before nets_before
read_repair_parasitics $build/$input
set before [corner_slacks]
read_constraints shift
set_propagated_clock [all_clocks]
set shift_before [corner_slacks]
read_constraints func
set_propagated_clock [all_clocks]
set handle [open $reports/$stage.before.txt w]
puts $handle "before\n$before"
puts $handle "shift before\n$shift_before"
close $handle

# Find the nets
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
set plans {}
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
  if {$driver eq "" || [llength $loads] < 4 || [llength $loads] > $::env(ECO_FIX_KEEP_LOADS)} continue
  if {[[[$driver getInst] getMaster] isBlock]} continue
  set slew 0.0
  foreach load $loads {
    set vertex [lindex [[lindex $load 0] vertices] 0]
    set slew [expr {max($slew, [$vertex slew rise max], [$vertex slew fall max])}]
  }
  if {$slew < $::env(ECO_FIX_SLOW_NET_NS) * 1e-9} continue
  lappend plans [list $net $driver $loads $slew]
}

# Insert the buffers
set nets 0
set buffers 0
foreach plan $plans {
  lassign $plan net driver loads slew
  set name [$net getName]
  set groups [load_groups $loads $dbu]
  if {[llength $groups] >= 2} {
    foreach group $groups {
      set x [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / [llength $group]}]
      set cell [expr {[llength $group] > 6 ? "sky130_fd_sc_hd__buf_8" : "sky130_fd_sc_hd__buf_4"}]
      insert_buffer -buffer_cell $cell -load_pins [lmap load $group { lindex $load 0 }] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name slow_split_$buffers \
        -net_name slow_split_${buffers}_net
      incr buffers
    }
    set how "split into [llength $groups] groups"
  } else {
    set box [[$driver getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set gx [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex $load 1 }]] / [llength $loads]}]
    set gy [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex $load 2 }]] / [llength $loads]}]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins [lmap load $loads { lindex $load 0 }] \
      -location [list [expr {($x + $gx) / 2.0 / $dbu}] [expr {($y + $gy) / 2.0 / $dbu}]] \
      -buffer_name slow_split_$buffers -net_name slow_split_${buffers}_net
    incr buffers
    set how "repeated halfway"
  }
  puts [format "eco_nets: %s (%d loads, %.3f ns at the loads) %s" $name [llength $loads] [expr {$slew * 1e9}] $how]
  incr nets
}
sta::find_timing_cmd 1
puts "eco_nets: $nets nets with slow edges, $buffers buffers"
if {$nets == 0} {
  set handle [open $reports/$stage.kept w]
  puts $handle "no slow nets"
  close $handle
  puts "eco_nets: no slow nets, $stage.odb will be $input.odb"
  exit
}

# Legalize the new buffers, find what changed and route it globally
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
clear_decap_room $cells_before
legalize_changed $cells_before
lassign [changes_since $cells_before $nets_before $reports/$input.drc.rpt] changed removed reroute
puts "eco_nets: [llength $changed] cells added or changed, $removed removed, [llength $reroute] nets to reroute"
foreach name $reroute {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
tee -file $reports/$stage.global_route.log [list global_route -end_incremental -allow_congestion \
  -congestion_iterations $::env(GRT_ITERATIONS) -congestion_report_file $reports/$stage.congestion.rpt]
set unguided {}
foreach name $reroute {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2 || [llength [$net getGuides]] > 0} continue
  lappend unguided $name
}
if {[llength $unguided] > 0} {
  error "eco_nets: [llength $unguided] nets to reroute have no guides after the global route: [lrange $unguided 0 9]"
}
set handle [open $reports/$stage.reroute.txt w]
puts $handle "slow_nets $nets"
puts $handle "buffers_added $buffers"
puts $handle "changed_cells [llength $changed]"
puts $handle "removed_cells $removed"
puts $handle "rerouted_nets [llength $reroute]"
puts $handle "nets"
foreach name $reroute { puts $handle $name }
close $handle
write_db $build/${stage}_unrouted.odb
puts "eco_nets: $stage\_unrouted.odb written"
