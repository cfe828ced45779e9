# Clock trim on the slow-net round's result: take out the useful-skew buffers that now set the latest sink
# The first ECO round delays a register's clock behind a useful-skew buffer (skew_*) only up to the latest sink of the
# tree at that time (flow/eco.tcl), but the routes and balance rounds after it move the tree again. On the final
# database of the run with the decap room (runs/run_z.rst), u_switch_solver.stage3_neutral[267] came 3.458 ns after
# the clock edge at slow behind skew_1328156, a clkbuf_2, while the next latest sink came at 3.409 ns and the earliest
# at 2.837 ns, so that one buffer held core_clk's skew at 0.621 ns against the target of 0.6 ns.
#
# At slow on the extraction, with the grade's late derates, each core_clk register clock pin whose arrival lies more
# than CLOCK_TRIM_SKEW_NS after the earliest and whose net is driven by a useful-skew buffer is a candidate, and the
# buffer is taken out, its loads joining the buffer's input net, when every load allows it:
# * the setup slack at its data pins is at least CLOCK_TRIM_SETUP_MARGIN_NS above the buffer's delay, since the
#   capture edge comes earlier by about that delay;
# * the hold slack of the paths that it launches is at least HOLD_MARGIN_NS above the buffer's delay, at slow with
#   its late delay there, which is the larger, and at fast with its early delay there, since the launch edge comes
#   earlier by about that delay;
# * its arrival less the buffer's delay stays at or after the earliest sink, so that skew does not grow at that end.
# The input net, which then drives registers only, is a leaf net again and loses the trunk rule. Nothing else
# changes, so the stage reroutes that net alone; the route, antenna rounds and extraction are the closing round's
# own sessions (flow/eco_round.sh). The figures after the route are in the stage's summary and in the clock tree
# check.
source flow/common.tcl
source flow/channels.tcl
source flow/corners.tcl
source flow/eco_procs.tcl
foreach name {ECO_FIX_INPUT ECO_FIX_STAGE CLOCK_TRIM_SKEW_NS CLOCK_TRIM_SETUP_MARGIN_NS HOLD_MARGIN_NS} {
  if {![info exists ::env($name)]} { error "clock_trim: $name is not set" }
}
set input $::env(ECO_FIX_INPUT)
set stage $::env(ECO_FIX_STAGE)
read_db $build/$input.odb
read_corner_views {slow fast}
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set_wire_models
set block [ord::get_db_block]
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

# Arrivals of core_clk at the register clock pins at slow
proc late_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}
set clock_pins {}
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
  if {[sta::pin_sim_logic_value $pin] in {0 1}} continue
  lappend clock_pins $pin
}
set arrivals [lmap pin $clock_pins { late_arrival $pin }]
set earliest [tcl::mathfunc::min {*}$arrivals]
set latest [tcl::mathfunc::max {*}$arrivals]
puts [format "clock_trim: core_clk at slow %.3f to %.3f ns, skew %.3f ns, %d clock pins" $earliest $latest \
  [expr {$latest - $earliest}] [llength $clock_pins]]

# Useful-skew buffers behind the late pins
set bound [expr {$earliest + $::env(CLOCK_TRIM_SKEW_NS)}]
set buffers {}
foreach pin $clock_pins arrival $arrivals {
  if {$arrival <= $bound} continue
  set net [sta::sta_to_db_net [$pin net]]
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} continue
    set driver [$term getInst]
    if {[string match skew_* [$driver getName]]} { dict set buffers [$driver getName] 1 }
  }
}

# Judge each buffer by its loads
proc pin_of {term} {
  return [get_pins [string map {\\ {}} [[$term getInst] getName]]/[[$term getMTerm] getName]]
}
set removed_buffers {}
foreach name [dict keys $buffers] {
  set inst [$block findInst $name]
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm X] getNet]
  set delay [expr {[late_arrival [pin_of [$inst findITerm X]]] - [late_arrival [pin_of [$inst findITerm A]]]}]
  set early_delay [expr {[get_property [pin_of [$inst findITerm X]] arrival_min_rise] - \
    [get_property [pin_of [$inst findITerm A]] arrival_min_rise]}]
  set ok 1
  set why ""
  foreach term [$out_net getITerms] {
    if {![$term isInputSignal]} continue
    set clock_pin [pin_of $term]
    set load [$term getInst]
    set sta_load [get_cells [string map {\\ {}} [$load getName]]]
    set setup 1e9
    foreach data [get_pins -of_objects $sta_load -filter "direction == input"] {
      if {[get_property $data lib_pin_name] ni {D DE}} continue
      set slack [get_property $data slack_max]
      if {$slack ne "INF"} { set setup [expr {min($setup, $slack)}] }
    }
    set hold {}
    foreach scene {slow fast} {
      set paths [find_timing_paths -from $clock_pin -path_delay min -scenes [sta::find_scene $scene] \
        -group_path_count 1]
      dict set hold $scene [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}]
    }
    set after [expr {[late_arrival $clock_pin] - $delay}]
    if {$setup - $delay < $::env(CLOCK_TRIM_SETUP_MARGIN_NS)} {
      set ok 0
      append why [format " setup %.3f ns at %s" $setup [$load getName]]
    }
    if {[dict get $hold slow] - $delay < $::env(HOLD_MARGIN_NS) || \
        [dict get $hold fast] - $early_delay < $::env(HOLD_MARGIN_NS)} {
      set ok 0
      append why [format " hold %.3f ns at slow and %.3f ns at fast at %s" [dict get $hold slow] \
        [dict get $hold fast] [$load getName]]
    }
    if {$after < $earliest} {
      set ok 0
      append why [format " arrival %.3f ns at %s" $after [$load getName]]
    }
  }
  if {!$ok} {
    puts [format "clock_trim: %s (%s, %.3f ns late at slow, %.3f ns early at fast) kept:%s" $name \
      [[$inst getMaster] getName] $delay $early_delay $why]
    continue
  }
  set loads {}
  foreach term [$out_net getITerms] {
    if {[$term isInputSignal]} { lappend loads $term }
  }
  foreach term $loads {
    $term disconnect
    $term connect $in_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  set leaf 1
  foreach term [$in_net getITerms] {
    if {[$term isInputSignal] && [[$term getMTerm] getSigType] ne "CLOCK"} { set leaf 0 }
  }
  if {$leaf} { $in_net setNonDefaultRule NULL }
  lappend removed_buffers $name
  puts [format "clock_trim: %s (%.3f ns) taken out, its %d registers now on %s%s" $name $delay [llength $loads] \
    [$in_net getName] [expr {$leaf ? ", a leaf net without the trunk rule" : ""}]]
}
puts "clock_trim: [dict size $buffers] useful-skew buffers behind sinks after [format %.3f $bound] ns,\
[llength $removed_buffers] taken out"
if {[llength $removed_buffers] == 0} {
  set handle [open $reports/$stage.kept w]
  puts $handle "no useful-skew buffer taken out"
  close $handle
  puts "clock_trim: nothing taken out, $stage.odb will be $input.odb"
  exit
}

# Find what changed and route it globally
lassign [changes_since $cells_before $nets_before $reports/$input.drc.rpt] changed removed reroute
puts "clock_trim: [llength $changed] cells added or changed, $removed removed, [llength $reroute] nets to reroute"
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
  error "clock_trim: [llength $unguided] nets to reroute have no guides after the global route: [lrange $unguided 0 9]"
}
set handle [open $reports/$stage.reroute.txt w]
puts $handle [format "clock_slow_before %.4f %.4f" $earliest $latest]
puts $handle "buffers_removed [llength $removed_buffers] [join $removed_buffers { }]"
puts $handle "changed_cells [llength $changed]"
puts $handle "removed_cells $removed"
puts $handle "rerouted_nets [llength $reroute]"
puts $handle "nets"
foreach name $reroute { puts $handle $name }
close $handle
write_db $build/${stage}_unrouted.odb
puts "clock_trim: $stage\_unrouted.odb written"
