# Clock skew and insertion delay check

# Targets
set skew_target 0.6
set insertion_target 3.5

# Print the verdict and exit
proc finish {passed detail} {
  puts "check_clock_tree: [expr {$passed ? {PASS} : {FAIL}}] $detail"
  exit [expr {$passed ? 0 : 1}]
}

# Pick the corner
set corners {
  slow {ss_100C_1v60 SLOW_LIB}
  typical {tt_025C_1v80 TYPICAL_LIB}
  fast {ff_n40C_1v95 FAST_LIB}
}
if {![info exists ::env(CORNER)] || ![dict exists $corners $::env(CORNER)]} {
  finish 0 "CORNER must be one of [dict keys $corners]"
}
set role $::env(CORNER)
lassign [dict get $corners $role] corner library
foreach name [list CHECK_DB VIEWS SRAM_MACROS RC_TCL $library] {
  if {![info exists ::env($name)]} { finish 0 "$name is not set" }
}
if {![file readable $::env(CHECK_DB)]} { finish 0 "no database $::env(CHECK_DB)" }
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]

# Read the tree and the corner's views
puts "check_clock_tree: reading $::env(CHECK_DB) at $corner ($role)"
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} { finish 0 "no block in $::env(CHECK_DB)" }
read_liberty $::env($library)
foreach macro $::env(SRAM_MACROS) {
  read_liberty $::env(VIEWS)/$macro.lib
}

# Read functional constraints with the grade of this corner
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) $role
source constraints/func.sdc
sta::set_analysis_type_cmd on_chip_variation
set_propagated_clock [all_clocks]

# Load parasitics
set from_file [expr {[info exists ::env(SPEF)] && $::env(SPEF) ne ""}]
if {$from_file} {
  if {![file readable $::env(SPEF)]} { finish 0 "no parasitics file $::env(SPEF)" }
  puts "check_clock_tree: reading parasitics $::env(SPEF)"
  read_spef $::env(SPEF)
} else {
  puts "check_clock_tree: estimating parasitics from placement"
  source $::env(RC_TCL)
  set_wire_rc -signal -layer met2
  set_wire_rc -clock -layer met3
  estimate_parasitics -placement
}

# Update timing once before reading pin arrivals, because OpenSTA crashed on a first arrival query after read_spef.
sta::find_timing_cmd 1

# Mark every clock pin that a clock should reach
# A pin on a net driven by a tie cell is an unused port, such as the second SRAM port.
set expected {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {__s?dlclkp_} [$master getName]]} continue
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] ne "CLOCK" || [$term getNet] eq "NULL"} continue
    set tied 0
    foreach other [[$term getNet] getITerms] {
      if {[$other isOutputSignal] && [regexp {__conb_} [[[$other getInst] getMaster] getName]]} { set tied 1 }
    }
    if {!$tied} { dict set expected "[$inst getName]/[[$term getMTerm] getName]" 1 }
  }
}
puts "check_clock_tree: [dict size $expected] flop and SRAM clock pins"

# Walk each clock from its port through buffers, inverters and clock gates to its sinks
puts "check_clock_tree: latencies are late arrivals under the grade's late derates"
set problems {}
set results {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} { finish 0 "clock $name has [llength $sources] sources" }
  set port [$block findBTerm [get_full_name [lindex $sources 0]]]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { finish 0 "clock $name has no port net" }
  set queue [list [list [$port getNet] 0]]
  set sinks {}
  set buffers 0
  set visited {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net inverted
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1

    # Check that a parasitics file covers the clock net, since a net without parasitics has no wire delay
    if {$from_file} {
      set driver [expr {$net eq [$port getNet] ? [sta::get_port_pin [get_ports [$port getName]]] : ""}]
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { set driver [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"] }
      }
      if {$driver eq "" || ![sta::parasitics_annotated $driver [sta::cmd_scene]]} {
        lappend problems "clock net [$net getName] has no parasitics in $::env(SPEF)"
      }
    }
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      set pin [[$term getMTerm] getName]
      set output ""
      # Skip antenna diodes, which load the net but carry no clock
      if {[regexp {__diode_\d} $master] && $pin eq "DIODE"} continue
      if {[regexp {__s?dlclkp_} $master] && $pin eq "CLK"} {
        set output GCLK
        set flip 0
      } elseif {[regexp {__(clk)?buf_\d|__clkdlybuf|__dlygate|__dlymetal} $master]} {
        set output X
        set flip 0
        incr buffers
      } elseif {[regexp {__(clk)?inv(lp)?_\d|__bufinv_} $master]} {
        set output Y
        set flip 1
        incr buffers
      } elseif {[dict exists $expected "[$inst getName]/$pin"]} {
        # Trace the active edge at the pin back to an edge of the clock
        set pin_falls [string match *_N $pin]
        lappend sinks [list "[$inst getName]/$pin" $pin_falls [expr {$pin_falls ^ $inverted}]]
        dict unset expected "[$inst getName]/$pin"
      } else {
        lappend problems "$name reaches [$inst getName]/$pin ($master)"
      }
      if {$output ne ""} {
        set next [[$inst findITerm $output] getNet]
        if {$next ne "NULL"} { lappend queue [list $next [expr {$inverted ^ $flip}]] }
      }
    }
  }
  if {[llength $sinks] == 0} { finish 0 "clock $name reaches no sinks" }
  if {$buffers == 0} { finish 0 "clock $name has no buffer between port and sinks, so no tree is built" }

  # Read each sink's late arrival as its insertion delay
  set fall_time [sta::time_sta_ui [$clock time fall]]
  set latencies {}
  foreach sink $sinks {
    lassign $sink pin_name pin_falls clock_falls
    set pin [get_pins $pin_name]
    set arrival [get_property $pin [expr {$pin_falls ? "arrival_max_fall" : "arrival_max_rise"}]]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
      lappend problems "$pin_name has no arrival of $name"
      continue
    }
    lappend latencies [list $pin_name [expr {$arrival - ($clock_falls ? $fall_time : 0.0)}]]
  }
  if {[llength $latencies] == 0} { finish 0 "no sink of $name has an arrival" }
  set latencies [lsort -real -index 1 $latencies]
  set earliest [lindex $latencies 0 1]
  set latest [lindex $latencies end 1]
  set skew [expr {$latest - $earliest}]
  dict set results $name [list $skew $latest]
  puts [format "check_clock_tree: %s %d sinks, %d buffers and inverters, insertion %.3f to %.3f ns, skew %.3f ns" \
    $name [llength $latencies] $buffers $earliest $latest $skew]
  foreach sink [lreverse [lrange $latencies end-2 end]] {
    puts [format "check_clock_tree:   latest %.3f ns %s" [lindex $sink 1] [lindex $sink 0]]
  }
  foreach sink [lrange $latencies 0 2] {
    puts [format "check_clock_tree:   earliest %.3f ns %s" [lindex $sink 1] [lindex $sink 0]]
  }
}

# Every flop and SRAM clock pin must hang on a clock
dict for {pin unused} $expected {
  lappend problems "$pin is reached by no clock"
}
if {[llength $problems] > 0} {
  foreach problem [lrange $problems 0 9] {
    puts "check_clock_tree: $problem"
  }
  finish 0 "[llength $problems] clock pins or nets could not be judged at $corner"
}

# Judge every clock
set passed 1
set figures {}
dict for {name figure} $results {
  lassign $figure skew insertion
  set met [expr {$skew <= $skew_target && $insertion <= $insertion_target}]
  if {!$met} { set passed 0 }
  lappend figures [format "%s skew %.3f insertion %.3f (%s)" $name $skew $insertion [expr {$met ? "met" : "miss"}]]
}
finish $passed "$corner [join $figures {, }] ns (targets $skew_target and $insertion_target ns)"
