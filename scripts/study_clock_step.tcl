# Clock step of a closing round (study)
# scripts/study_clock_round.sh runs a closing round (flow/eco_fix.sh) on a copy of flow/eco_fix.tcl that sources
# this file after the round's snapshot, with the extraction read; the flow itself has no such step.
# The balance of the first ECO round is made before the timing passes route every net again, and the tree that
# reaches the final block is wider at slow than the balance left it: on run U, core_clk arrivals ran from 2.818 to
# 3.594 ns on the sign-off extraction, with 82 sinks above 3.5 ns on 20 leaf nets and 31 below 2.9 ns. A closing
# round keeps every wire that it does not change, so a balance made there stays. On the round's extraction at slow:
# * each leaf driver (clock gate or buffer) with a sink later than ECO_FIX_CLOCK_LATE_NS takes the slowest cell of
#   its family that brings its sinks to that arrival, or else the one that brings them earliest, as long as the
#   paths that the registers below capture keep their setup slack or the round's margin; then the drivers of leaf
#   drivers whose sinks are still late do the same;
# * the registers that then arrive more than ECO_FIX_CLOCK_SKEW_NS before the latest sink go behind a clock delay
#   cell of their own, one for each leaf net, within their captured paths' hold slack and their launched paths'
#   setup slack above the round's margin, as flow/eco.tcl delays early registers.
# The setup and hold repair of the round follows, and the round reroutes every net that the step changed.
foreach name {ECO_FIX_CLOCK_LATE_NS ECO_FIX_CLOCK_SKEW_NS} {
  if {![info exists ::env($name)]} { error "study_clock_step: $name is not set" }
}
set clock_late $::env(ECO_FIX_CLOCK_LATE_NS)
set clock_budget $::env(ECO_FIX_CLOCK_SKEW_NS)
# Each family runs from slower to faster cells; a leaf driver may take any cell after its own. The balance of the
# first ECO round slowed some leaf buffers down to clock delay cells, which may now become plain clock buffers.
set clock_families {
  {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}
  {sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s25_1
    sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s18_2
    sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkbuf_1
    sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
}
set delay_cells {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkdlybuf4s15_2
  sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_2}
set delay_slew_limit 0.18e-9

proc clock_sinks {} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    if {[sta::pin_sim_logic_value $pin] ni {0 1}} { lappend pins $pin }
  }
  if {[llength $pins] == 0} { error "study_clock_step: no core_clk sinks" }
  return $pins
}
# Earliest and latest late arrival in ns
proc arrival_span {pins} {
  set first 1e9
  set last 0.0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    set first [expr {min($first, $arrival)}]
    set last [expr {max($last, $arrival)}]
  }
  return [list $first $last]
}
proc leaf_driver {pin} {
  foreach term [[sta::sta_to_db_net [$pin net]] getITerms] {
    if {[$term isOutputSignal]} { return [$term getInst] }
  }
  return NULL
}
# Worst setup slack in ns at the data pins of the registers of clock pins, or at their outputs
proc register_setup {pins side} {
  set worst 1e9
  foreach pin $pins {
    foreach other [get_pins -of_objects [$pin instance] -filter "direction == $side"] {
      if {$side eq "input" && [get_property $other lib_pin_name] ni {D DE}} continue
      set slack [get_property $other slack_max]
      if {$slack ne "INF"} { set worst [expr {min($worst, $slack)}] }
    }
  }
  return $worst
}
proc slew_at {pin} {
  set vertex [lindex [$pin vertices] 0]
  return [expr {max([$vertex slew rise max], [$vertex slew fall max])}]
}

sta::find_timing_cmd 1
set sinks [clock_sinks]
lassign [arrival_span $sinks] first last
set clock_before [format "%.3f to %.3f ns" $first $last]
puts "study_clock_step: core_clk at slow $clock_before, [llength $sinks] sinks"

# Sinks below a tree cell, as STA pins
proc subtree_sinks {inst} {
  set sinks {}
  set queue [list $inst]
  while {[llength $queue] > 0} {
    set queue [lassign $queue cell]
    foreach term [$cell getITerms] {
      if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
      foreach load [[$term getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set next [$load getInst]
        set master [[$next getMaster] getName]
        set pin [[$load getMTerm] getName]
        if {[regexp {__s?dlclkp_} $master] && $pin eq "CLK"} {
          lappend queue $next
        } elseif {[regexp {__clkbuf_\d|__clkdlybuf|__buf_\d} $master] && $pin eq "A"} {
          lappend queue $next
        } elseif {[[$load getMTerm] getSigType] eq "CLOCK"} {
          lappend sinks [get_pins [string map {\\ {}} [$next getName]]/$pin]
        }
      }
    }
  }
  return $sinks
}

# Give a tree cell the slowest cell of its family that brings its late sinks to the target, or else the one that
# brings them earliest. An earlier clock takes setup slack from the paths that the registers below capture, which
# may not fall below the round's setup margin or their present slack.
proc speed_up {inst late_pins} {
  global block clock_families clock_late
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set family {}
  foreach candidates $clock_families {
    if {$master in $candidates} { set family $candidates }
  }
  if {$family eq "" || $master eq [lindex $family end]} {
    puts "study_clock_step: $name is a $master, which has no faster clock cell"
    return 0
  }
  set below [subtree_sinks $inst]
  unset_dont_touch [sta_cell $name]
  lassign [arrival_span $late_pins] - base
  set floor_setup [expr {min([register_setup $below input], $::env(ECO_FIX_SETUP_MARGIN_NS))}]
  set best $master
  set best_last $base
  foreach cell [lrange $family [expr {[lsearch -exact $family $master] + 1}] end] {
    replace_cell [sta_cell $name] $cell
    lassign [arrival_span $late_pins] - late
    if {$late < $best_last && [register_setup $below input] >= $floor_setup} {
      set best $cell
      set best_last $late
      if {$late <= $clock_late} break
    }
  }
  replace_cell [sta_cell $name] $best
  set_dont_touch [sta_cell $name]
  puts [format "study_clock_step: %s %s to %s, %d late sinks of %d below, latest %.3f to %.3f ns" $name $master $best \
    [llength $late_pins] [llength $below] $base $best_last]
  return [expr {$best ne $master}]
}

# Speed up the leaf drivers of late sinks, then the drivers of leaf drivers whose sinks are still late
proc late_groups {sinks level} {
  global clock_late block
  set groups {}
  foreach pin $sinks {
    if {[get_property $pin arrival_max_rise] <= $clock_late} continue
    set inst [leaf_driver $pin]
    if {$inst eq "NULL"} continue
    if {$level eq "parent"} {
      set input [expr {[regexp {__s?dlclkp_} [[$inst getMaster] getName]] ? "CLK" : "A"}]
      set term [$inst findITerm $input]
      if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
      set parent NULL
      foreach other [[$term getNet] getITerms] {
        if {[$other isOutputSignal]} { set parent [$other getInst] }
      }
      if {$parent eq "NULL"} continue
      set inst $parent
    }
    dict lappend groups [$inst getName] $pin
  }
  return $groups
}
set upsized 0
foreach level {leaf parent} {
  dict for {name pins} [late_groups $sinks $level] {
    incr upsized [speed_up [$block findInst $name] $pins]
  }
}

# The cell changes leave the estimator's record of the clock nets out of step with the parasitics read, so the
# extraction is read again under a fresh placement estimate before cells are inserted
read_repair_parasitics $build/$input
sta::find_timing_cmd 1

# Delay the earliest registers
lassign [arrival_span $sinks] first last
set floor [expr {$last - $clock_budget}]
set groups {}
foreach pin $sinks {
  if {[get_property $pin arrival_max_rise] >= $floor} continue
  dict lappend groups [[sta::sta_to_db_net [$pin net]] getName] $pin
}
set delayed 0
set index 0
set hold_margin $::env(HOLD_MARGIN_NS)
dict for {net pins} $groups {
  set early_first 1e9
  set early_last 0.0
  set hold_room 1e9
  set xs {}
  set ys {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    set early_first [expr {min($early_first, $arrival)}]
    set early_last [expr {max($early_last, $arrival)}]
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
  set need [expr {$floor - $early_first}]
  # A later clock takes setup slack from the paths that the registers launch
  set room [expr {min($last - $early_last, [register_setup $pins output] - $::env(ECO_FIX_SETUP_MARGIN_NS))}]
  if {$hold_room < 0.02} {
    puts [format "study_clock_step: no delay on %s, %.3f ns early, %.3f ns to spare at hold" $net $need $hold_room]
    continue
  }
  set odb_net [$block findNet $net]
  unset_dont_touch [sta_net $net]
  set probe [lindex $pins 0]
  set base_late [get_property $probe arrival_max_rise]
  set base_early [get_property $probe arrival_min_rise]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set buffer [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $pins \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clock_delay_$index \
    -net_name clock_delay_${index}_net]
  set name [get_full_name $buffer]
  if {[$block findInst $name] eq "NULL"} { error "study_clock_step: no buffer $name after insert_buffer" }
  incr index
  # Take the fastest cell that lifts the registers to the floor, or else the slowest that fits
  set best ""
  set best_added 0.0
  foreach cell $delay_cells {
    replace_cell [get_cells $name] $cell
    set added [expr {[get_property $probe arrival_max_rise] - $base_late}]
    set early [expr {[get_property $probe arrival_min_rise] - $base_early}]
    set slew [tcl::mathfunc::max {*}[lmap pin $pins { slew_at $pin }]]
    if {$added > $room || $early > $hold_room || $slew > $delay_slew_limit} break
    set best $cell
    set best_added $added
    if {$added >= $need} break
  }
  if {$best eq "" || $best_added < 0.03} {
    remove_buffers [get_cells $name]
    if {[$block findInst $name] ne "NULL"} { error "study_clock_step: $name could not be removed" }
    set_dont_touch [sta_net $net]
    continue
  }
  replace_cell [get_cells $name] $best
  assign_ndr -ndr clock_trunk -net $net
  set new_net [[[$block findInst $name] findITerm X] getNet]
  $new_net setSigType CLOCK
  # The new cell and its net belong to the tree, which the repair leaves alone
  dict set kept_nets $net 1
  dict set kept_nets [$new_net getName] 1
  dict set kept_insts $name 1
  set_dont_touch [sta_net $net]
  set_dont_touch [sta_net [$new_net getName]]
  set_dont_touch [sta_cell $name]
  incr delayed
  puts [format "study_clock_step: %s on %s, %d registers, %s adds %.3f ns of %.3f needed" $name $net [llength $pins] \
    $best $best_added $need]
}

lassign [arrival_span [clock_sinks]] first last
set clock_after [format "%.3f to %.3f ns" $first $last]
puts "study_clock_step: core_clk at slow $clock_after after $upsized leaf drivers upsized and $delayed delay cells"
set handle [open $reports/$stage.clock.txt w]
puts $handle "clock_slow_before $clock_before"
puts $handle "clock_slow_after $clock_after, estimate before routing"
puts $handle "leaf_drivers_upsized $upsized"
puts $handle "clock_delay_cells $delayed"
close $handle
