# Clock tree balance on the extraction
# The tree is trimmed at the tree stage on placement parasitics, and the routed clock nets come out with up to 2.6
# times their estimated capacitance, so trimmed cells on the latest paths end up slowest. This session times the
# routed tree at the slow corner on CLOCK_BALANCE_SPEF and chooses for each tree cell, from the root down, the
# slowest cell of its kind that keeps its latest sink at or below CLOCK_BALANCE_TARGET_NS, or the fastest where
# none does. The choices go to CLOCK_BALANCE_REPORT, and the ECO applies them before it reads the parasitics.
source flow/common.tcl
source flow/corners.tcl
foreach name {CLOCK_BALANCE_DB CLOCK_BALANCE_SPEF CLOCK_BALANCE_REPORT CLOCK_BALANCE_TARGET_NS CLOCK_BALANCE_FLOORS
  CTS_TRIM_BUFFERS CTS_TRIM_GATES CTS_TRIM_TOLERANCE_NS CTS_LEAF_SLEW_NS CTS_TRUNK_SLEW_NS} {
  if {![info exists ::env($name)]} { error "clock_balance: $name is not set" }
}
read_db $::env(CLOCK_BALANCE_DB)
read_corner_views {slow}
set_wire_models
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_BALANCE_SPEF)
set block [ord::get_db_block]

# Apply the upsizing for clock-pin slew first
# A cell so upsized may not become weaker than its new cell.
set floors {}
foreach {name master} $::env(CLOCK_BALANCE_FLOORS) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "clock_balance: no tree cell $name" }
  $inst swapMaster [[ord::get_db] findMaster $master]
  dict set floors $name $master
}

# Walk the core clock tree
# Each tree cell gets its depth below the port and the register and SRAM clock pins that it reaches.
proc tree_cell {inst} {
  set master [[$inst getMaster] getName]
  if {[string match sky130_fd_sc_hd__sdlclkp_* $master]} { return 1 }
  set cell [sta::find_liberty_cell $master]
  return [expr {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])}]
}
proc walk {net depth} {
  global depths reached
  set pins {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {![tree_cell $inst]} {
      if {![string match *diode* [[$inst getMaster] getName]]} {
        lappend pins [get_pins [string map {\\ {}} [$inst getName]]/[[$term getMTerm] getName]]
      }
      continue
    }
    dict set depths $inst $depth
    set below {}
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set below [walk [$other getNet] [expr {$depth + 1}]] }
    }
    dict set reached $inst $below
    lappend pins {*}$below
  }
  return $pins
}
set depths {}
set reached {}
set sinks [walk [[$block findBTerm core_clk] getNet] 1]
puts "clock_balance: [dict size $depths] tree cells, [llength $sinks] clock pins"

proc latest {pins} {
  set time 0.0
  foreach pin $pins {
    set time [expr {max($time, [get_property $pin arrival_max_rise])}]
  }
  return $time
}
proc earliest {pins} {
  set time 1e9
  foreach pin $pins {
    set time [expr {min($time, [get_property $pin arrival_max_rise])}]
  }
  return $time
}
proc output_slew {inst} {
  set slew 0.0
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
    foreach load [[$term getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set vertex [lindex [[get_pins [string map {\\ {}} [[$load getInst] getName]]/[[$load getMTerm] getName]] vertices] 0]
      set slew [expr {max($slew, [$vertex slew rise max], [$vertex slew fall max])}]
    }
  }
  return [expr {$slew * 1e9}]
}
proc leaf {inst} {
  global depths
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
    foreach load [[$term getNet] getITerms] {
      if {[$load isInputSignal] && [dict exists $depths [$load getInst]]} { return 0 }
    }
  }
  return 1
}

set before_latest [latest $sinks]
set before_earliest [earliest $sinks]
puts [format "clock_balance: before, insertion %.3f to %.3f ns, skew %.3f ns" $before_earliest $before_latest \
  [expr {$before_latest - $before_earliest}]]

# Choose the cells from the root down
# The root buffers stay, because they stand in the channel's fence at the port. CLOCK_BALANCE_FIRST_LEVEL, when set,
# keeps every level above it as well (level 3 holds the branch buffers, level 5 the leaf gates and leaf buffers).
set target $::env(CLOCK_BALANCE_TARGET_NS)
set first_level 2
if {[info exists ::env(CLOCK_BALANCE_FIRST_LEVEL)]} { set first_level $::env(CLOCK_BALANCE_FIRST_LEVEL) }
set start {}
dict for {inst depth} $depths { dict set start $inst [[$inst getMaster] getName] }
set tolerance $::env(CTS_TRIM_TOLERANCE_NS)
set deepest [tcl::mathfunc::max {*}[dict values $depths]]
for {set pass 0} {$pass < 2} {incr pass} {
  for {set level $first_level} {$level <= $deepest} {incr level} {
    dict for {inst depth} $depths {
      if {$depth != $level || [llength [dict get $reached $inst]] == 0} continue
      set master [[$inst getMaster] getName]
      set choices [expr {[string match *sdlclkp* $master] ? $::env(CTS_TRIM_GATES) : $::env(CTS_TRIM_BUFFERS)}]
      if {$master ni $choices} continue
      set pins [dict get $reached $inst]
      set now [latest $pins]
      if {$now <= $target && $now >= $target - $tolerance} continue
      set name [$inst getName]
      if {[dict exists $floors $name]} {
        set choices [lrange $choices 0 [lsearch -exact $choices [dict get $floors $name]]]
      }
      set limit [expr {[leaf $inst] ? $::env(CTS_LEAF_SLEW_NS) : $::env(CTS_TRUNK_SLEW_NS)}]
      set limit [expr {max($limit, [output_slew $inst])}]
      set best $master
      set best_time $now
      set fastest $master
      set fastest_time $now
      foreach choice $choices {
        if {$choice ne [[$inst getMaster] getName]} { $inst swapMaster [[ord::get_db] findMaster $choice] }
        set time [latest $pins]
        if {$time < $fastest_time} {
          set fastest $choice
          set fastest_time $time
        }
        if {$time <= $target && ($best_time > $target || $time > $best_time) && [output_slew $inst] <= $limit} {
          set best $choice
          set best_time $time
        }
      }
      if {$best_time > $target} { set best $fastest }
      $inst swapMaster [[ord::get_db] findMaster $best]
    }
  }
}

set swaps {}
dict for {inst master} $start {
  set now [[$inst getMaster] getName]
  if {$now ne $master} { dict set swaps [$inst getName] $now }
}
set after_latest [latest $sinks]
set after_earliest [earliest $sinks]
set handle [open $::env(CLOCK_BALANCE_REPORT) w]
puts $handle [format "before %.4f %.4f after %.4f %.4f" $before_earliest $before_latest $after_earliest $after_latest]
dict for {name master} $swaps {
  puts $handle "swap $name $master"
}
close $handle
puts [format "clock_balance: after, insertion %.3f to %.3f ns, skew %.3f ns, %d cells changed" $after_earliest \
  $after_latest [expr {$after_latest - $after_earliest}] [dict size $swaps]]
