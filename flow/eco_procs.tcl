# Procedures of the routed-database ECO rounds
# flow/eco.tcl (clock edits, useful skew and repair on the routed block) and flow/eco_timing.tcl (repair on the
# extracted result of the first) share these.

# Extract a database at each corner's RC, one session a corner
# Sign-off extracts with the kit's foundry-correlated rules, max RC at the slow corner, min RC at the fast one and
# nominal at the typical one, so the repair reads the same. The ORFS pattern rules read 0.43 ns better than sign-off
# at slow on run I's routed block (-1.098 against -1.531 ns, runs/routed_pass.rst). extract_parasitics reorders
# the wires that it measures and can leave shorts in the block, so the sessions that write the block never run it.
# The three sessions run side by side; each writes PREFIX.CORNER.spef.
set eco_rc {slow max fast min typical nom}
proc extract_corners {db prefix} {
  set commands {}
  foreach {corner rc} $::eco_rc {
    set script $prefix.$corner.extract.tcl
    set handle [open $script w]
    puts $handle [list read_db $db]
    puts $handle [list define_process_corner -ext_model_index 0 X]
    puts $handle [list extract_parasitics -ext_model_file $::env(RCX_DIR)/rules.openrcx.sky130A.$rc.calibre]
    puts $handle [list write_spef $prefix.$corner.spef]
    close $handle
    file delete -force $prefix.$corner.spef
    lappend commands "openroad -no_init -no_splash -exit $script > $prefix.$corner.extract.log 2>&1 & pids=\"\$pids \$!\""
  }
  set shell "pids=''; [join $commands {; }]; status=0; for pid in \$pids; do wait \$pid || status=1; done; exit \$status"
  if {[catch {exec sh -c $shell} message]} { error "eco: extraction of $db failed: $message (see $prefix.*.extract.log)" }
  foreach {corner rc} $::eco_rc {
    if {![file exists $prefix.$corner.spef] || [file size $prefix.$corner.spef] == 0} {
      error "eco: no parasitics $prefix.$corner.spef"
    }
  }
  puts "eco: extracted $db at [join [dict keys $::eco_rc] {, }]"
}

# Read each timing corner's parasitics
proc read_parasitics {prefix} {
  foreach corner [sta::scenes] {
    read_spef -corner $corner $prefix.$corner.spef
  }
}

# Parasitics for a repair: the extraction, and placement estimates for the nets that the repair changes
# With only SPEF read, the resizer has no estimate of its own, so it timed every net that it created or changed on
# wire-load models (EST-0027), that is without its wire. Run L's first round cloned two gates 370 um along a net
# (5.2 ns edge), and its second round's setup repair split loads onto a buf_1 and a buf_2 that then drove 0.24 and
# 0.37 pF with 4.4 and 2.75 ns edges, which took the block from TNS -27 to -110 ns (runs/eco_rounds.rst). So the
# whole block is estimated from its placement first, and the extraction then replaces the estimate on every net
# that it holds; the resizer estimates again only the nets that it touches. At the slow corner the estimate's wire
# capacitance is scaled by the ratio of extracted to estimated wire capacitance measured on a routed block
# (runs/eco_rounds.rst); the fast corner keeps the nominal values, which errs early there, so toward
# hold. The ratio, 1.47, is the calibre max-RC extraction of run L's routed block against its placement estimate on
# met2's values, summed over 530 sampled nets (median 1.41).
set eco_wire_cap_scale 1.47
proc read_repair_parasitics {prefix} {
  set handle [open $::env(RC_TCL)]
  set text [read $handle]
  close $handle
  if {![regexp {set_layer_rc -layer met2 -capacitance (\S+) -resistance (\S+)} $text -> cap res]} {
    error "eco: no met2 wire RC in $::env(RC_TCL)"
  }
  if {[lsearch [sta::scenes] slow] < 0} { error "eco: no slow corner to scale the wire estimate at" }
  set scaled [expr {$cap * $::eco_wire_cap_scale}]
  set_wire_rc -signal -corner slow -resistance $res -capacitance $scaled
  estimate_parasitics -placement
  read_parasitics $prefix
  puts "eco: placement estimate under the extraction, slow wire capacitance [format %.4g $scaled] pF/um"
}

# Detailed route that recovers from pins without an access point
# After an ECO the router can stop with DRT-1231 on a pin of an unchanged cell on a rerouted net. Its pin access
# runs again on the routed block, where other nets' wires can cover every access point of such a pin. The wires of
# that pin's net and of every net with a wire within 2 um of the pin are destroyed, and the route runs again, twice
# at most.
set access_retries 2
proc nets_near_boxes {boxes} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set step [odb::dbWirePathShape]
    $paths begin $wire
    set hit 0
    while {!$hit && [$paths getNextPath $path]} {
      while {[$paths getNextShape $step]} {
        set shape [$step cget -shape]
        foreach box $boxes {
          lassign $box x0 y0 x1 y1
          if {[$shape xMax] >= $x0 && [$shape xMin] <= $x1 && [$shape yMax] >= $y0 && [$shape yMin] <= $y1} {
            set hit 1
            break
          }
        }
        if {$hit} break
      }
    }
    if {$hit} { lappend found $net }
  }
  return $found
}
proc eco_detailed_route {args} {
  set block [ord::get_db_block]
  set margin [expr {2 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  for {set attempt 0} {1} {incr attempt} {
    set_thread_count $::env(ROUTE_THREADS)
    set failed [catch {tee -variable output [list detailed_route {*}$args]} message]
    set_thread_count $::env(THREADS)
    if {!$failed} { return }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
    if {[llength $pins] == 0 || $attempt > $::access_retries} {
      error "eco: detailed route failed: $message"
    }

    # Route the whole block again on its guides once the retries are used up
    # Each retry of an incremental route finds one or two more reset pins without access (run K's ECO result,
    # after a repair that resized reset buffers), so the last attempt destroys every signal wire.
    if {$attempt == $::access_retries} {
      set count 0
      foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr count
      }
      puts "eco: pins without an access point after $attempt retries, all $count routed signal nets are routed again"
      continue
    }
    set boxes {}
    set nets {}
    foreach {- pin} $pins {
      set split [string last / $pin]
      set name [string range $pin 0 [expr {$split - 1}]]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $name]] }
      if {$inst eq "NULL"} { error "eco: no instance for pin $pin" }
      set term [$inst findITerm [string range $pin [expr {$split + 1}] end]]
      if {$term eq "NULL" || [$term getNet] eq "NULL"} { error "eco: pin $pin has no net" }
      lappend nets [$term getNet]
      set box [$term getBBox]
      lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    set nets [lsort -unique [concat $nets [nets_near_boxes $boxes]]]
    foreach net $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "eco: [expr {[llength $pins] / 2}] pins without an access point, [llength $nets] nets around them are routed again"
  }
}

# Count what is left to fix
# The SDC sets no fanout limit, and OpenSTA's fanout count crashes without one, so fanout is left out.
proc open_items {} {
  set items {}
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    if {[sta::worst_slack_scene $scene max] < 0} { dict set items setup_$name 1 }
    if {[sta::worst_slack_scene $scene min] < 0} { dict set items hold_$name 1 }
  }
  foreach {kind count} [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
      antenna [check_antennas]] {
    if {$count > 0} { dict set items $kind $count }
  }
  return $items
}

# Signature of every placed cell and of every signal net's pins
proc snapshot {} {
  set cells {}
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins [lsort [lmap term [$net getITerms] { list [[$term getInst] getName] [[$term getMTerm] getName] }]]
    dict set nets [$net getName] $pins
  }
  return [list $cells $nets]
}


# Clock tree balance at the slow corner, in a session of its own
# The target leaves 0.15 ns of the 3.5 ns insertion limit to the reroute that follows.
set clock_balance_target 3.35
proc clock_balance_session {db spef floors report} {
  set ::env(CLOCK_BALANCE_DB) $db
  set ::env(CLOCK_BALANCE_SPEF) $spef
  set ::env(CLOCK_BALANCE_TARGET_NS) $::clock_balance_target
  set ::env(CLOCK_BALANCE_FLOORS) $floors
  set ::env(CLOCK_BALANCE_REPORT) $report
  exec openroad -no_init -no_splash -exit flow/clock_balance.tcl >@ stdout 2>@ stderr
  set handle [open $report]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  if {![regexp {^before (\S+) (\S+) after (\S+) (\S+)$} [lindex $lines 0] -> early late balanced_early balanced_late]} {
    error "eco: no summary line in $report"
  }
  set swaps {}
  foreach line [lrange $lines 1 end] {
    if {![regexp {^swap (\S+) (\S+)$} $line -> name master]} { error "eco: unread line in $report: $line" }
    dict set swaps $name $master
  }
  return [list $early $late $balanced_early $balanced_late $swaps]
}

# Clock-pin slew at the typical corner, in a session of its own
# Sign-off limits it to 150 ps; the session lists the tree cells whose clock pins exceed 135 ps, which leaves room for
# the difference between this extraction and sign-off's.
set clock_slew_limit 0.135
proc clock_slew_session {db spef report} {
  set ::env(CLOCK_SLEW_DB) $db
  set ::env(CLOCK_SLEW_SPEF) $spef
  set ::env(CLOCK_SLEW_LIMIT_NS) $::clock_slew_limit
  set ::env(CLOCK_SLEW_REPORT) $report
  exec openroad -no_init -no_splash -exit flow/clock_slew.tcl >@ stdout 2>@ stderr
  set handle [open $report]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  if {![regexp {^pins (\d+) over (\d+) worst (\S+)} [lindex $lines 0] -> pins over worst]} {
    error "eco: no summary line in $report"
  }
  set drivers {}
  foreach line [lrange $lines 1 end] {
    if {![regexp {^driver (\S+) (\S+) (\S+)$} $line -> name master slew]} { error "eco: unread line in $report: $line" }
    dict set drivers $name $master
  }
  return [list $over $worst $drivers]
}

# Router violations that a stage's report left
proc router_violations {report} {
  set handle [open $report]
  set text [read $handle]
  close $handle
  if {![regexp {router_violations (\d+)} $text -> count]} { error "eco: no router violation count in $report" }
  return $count
}

# Repair slew, capacitance, setup and hold at both corners, and hold in shift mode
# Setup repair clones no gate and removes no buffer: a clone is placed beside the loads that it takes, which on a
# routed block can stand hundreds of microns from its driver (run L's first round), and both remake nets whose routed
# parasitics are then lost.
# Setup repair stops at its pass limit with endpoints left, and a further call starts from the new netlist, so it is
# called again, up to three times, while it gains at least 10 ps. Each call leaves more nets on estimates: on run K's
# ECO result, with wire-load models on the changed nets, the third call reached -0.055 ns and a fourth went back to
# -0.174 ns. The clock changes move the scan paths' hold too,
# and sign-off times shift mode, so its hold is repaired as after the tree, and the functional constraints are read
# back. Returns the shift-mode slacks after the repair.
proc repair_block {} {
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(CAP_MARGIN_PCT)
  set worst [sta::worst_slack_cmd max]
  for {set call 1} {$call <= 3} {incr call} {
    repair_timing -setup -skip_gate_cloning -skip_buffer_removal -setup_margin $::env(SETUP_MARGIN_NS) \
      -max_passes $::env(ECO_MAX_PASSES) -verbose
    set now [sta::worst_slack_cmd max]
    puts "eco: setup repair call $call, worst slack [format %.3f [sta::time_sta_ui $now]] ns"
    if {$now >= 0 || $now - $worst < 10e-12} break
    set worst $now
  }
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS) -max_passes $::env(ECO_MAX_PASSES) -verbose
  read_constraints shift
  set_propagated_clock [all_clocks]
  foreach line [split [corner_slacks] \n] { puts "eco: shift $line" }
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS) -max_passes $::env(ECO_MAX_PASSES) -verbose
  set shift_after [corner_slacks]
  read_constraints func
  set_propagated_clock [all_clocks]
  return $shift_after
}

# Legalize new and resized cells only
# Every unchanged cell is locked, so that the legalizer moves only what the repair added or resized.
proc legalize_changed {cells_before} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  clear_channels
  detailed_placement -max_displacement {600 600}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0

  # Check with the fences lifted
  # A diode of an earlier antenna round can stand in a row that a fence edge cuts, which the region check rejects
  # (DPL-0033 on ANTENNA_1880 of run K), although the legalizer never moves it.
  set fences [lift_fences]
  check_placement -verbose
  rebuild_fences $fences
}

# Changed cells, removed cells and the nets to reroute: every net whose pins changed, every net of a changed cell,
# and every net that the last route left with a marker in DRC_REPORT
proc changes_since {cells_before nets_before drc_report} {
  if {![file exists $drc_report]} { error "changes_since: the route report $drc_report is missing" }
  set block [ord::get_db_block]
  lassign [snapshot] cells_after nets_after
  set changed {}
  dict for {name signature} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $signature} { lappend changed $name }
  }
  set removed [llength [lmap name [dict keys $cells_before] { if {[dict exists $cells_after $name]} continue; set name }]]
  set reroute {}
  dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} { dict set reroute $name 1 }
  }
  foreach name $changed {
    foreach term [[$block findInst $name] getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set reroute [$net getName] 1 }
    }
  }
  set handle [open $drc_report]
  foreach {- name} [regexp -all -inline {net:(\S+)} [read $handle]] {
    set net [$block findNet [string map {\\ {}} $name]]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set reroute [$net getName] 1 }
  }
  close $handle
  return [list $changed $removed [dict keys $reroute]]
}

# A stage that keeps its input block keeps its input's route report too: the next stage that routes adds the nets
# named there to the nets that it routes again
proc copy_drc_report {input stage} {
  set from $::build/reports/$input.drc.rpt
  if {![file exists $from]} { error "copy_drc_report: the route report $from of the kept block is missing" }
  file copy -force $from $::build/reports/$stage.drc.rpt
}

# Lift the channel fences for antenna repair, and rebuild them with the diodes that stand in them
# The legalizer inside repair_antennas cannot place a diode that joins no fence inside a channel (DPL-0036 on 11
# diodes, runs/routed_pass.rst).
proc lift_fences {} {
  set block [ord::get_db_block]
  set fences {}
  foreach region [$block getRegions] {
    if {![string match channel_* [$region getName]]} continue
    set box [lindex [$region getBoundaries] 0]
    set members {}
    foreach group [$region getGroups] {
      lappend members {*}[$group getInsts]
      odb::dbGroup_destroy $group
    }
    lappend fences [list [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $members]
    odb::dbRegion_destroy $region
  }
  return $fences
}
proc rebuild_fences {fences} {
  set block [ord::get_db_block]
  set joined 0
  foreach fence $fences {
    lassign $fence name box members
    lassign $box x0 y0 x1 y1
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    foreach inst $members { $group addInst $inst }
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || ![regexp {__(decap|diode)_} [[$inst getMaster] getName]]} continue
      set cell [$inst getBBox]
      if {[$cell xMax] <= $x0 || [$cell xMin] >= $x1 || [$cell yMax] <= $y0 || [$cell yMin] >= $y1} continue
      $group addInst $inst
      incr joined
    }
  }
  puts "eco: [llength $fences] channel fences rebuilt, $joined diode cells joined them"
}

# Reroute the given nets, repair antennas on the new wires, and return {relaxed full_reroute antennas overflow}
# The router keeps the wires of every net that it is not given, so a large change has no room in a crowded region:
# 1,768 touched nets stalled at 25,309 violations over ten iterations (runs/routed_pass.rst). Beyond FULL_LIMIT
# touched nets, every signal wire is destroyed and the whole block is routed again on the updated guides. Diode nets
# are routed incrementally, and a route that makes no progress stops after twelve iterations; the last round's
# route may take thirty, since each of run K's rounds stopped at twelve with 5 violations left (runs/routed_pass.rst).
proc reroute_nets {reroute full_limit stage antenna_rounds} {
  set block [ord::get_db_block]
  set reports $::build/reports
  foreach name $reroute {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }

  # Bound the router's congestion passes as at the global-route stage
  # Left at its default, the incremental route of run L's first round relaxed the trunk rule on one net every three
  # to four minutes and was stopped after 57 minutes with 18 nets relaxed. Any overflow that is left goes to the
  # detailed router and is reported.
  tee -file $reports/$stage.route.log [list global_route -end_incremental -allow_congestion \
    -congestion_iterations $::env(GRT_ITERATIONS) -congestion_report_file $reports/$stage.congestion.rpt]
  set handle [open $reports/$stage.route.log]
  set text [read $handle]
  close $handle
  set relaxed [llength [regexp -all -inline {GRT-0273[^\n]*} $text]]
  set overflow -
  foreach line [split $text \n] {
    if {[regexp {^Total\s.*\s(\d+)\s*$} $line -> total]} { set overflow $total }
  }
  puts "eco: incremental global route, overflow $overflow, trunk rule relaxed on $relaxed nets"
  set route_options [list -save_guide_updates]
  if {[llength $reroute] == 0} {
    # Nothing changed: the routed block goes straight to the antenna rounds
    write_db $::build/${stage}_routed.odb
    return [list $relaxed 0 [antenna_rounds $stage $antenna_rounds $route_options] $overflow]
  }
  set full_reroute [expr {[llength $reroute] > $full_limit}]
  if {$full_reroute} {
    set count 0
    foreach net [$block getNets] {
      if {[$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr count
      }
    }
    puts "eco: [llength $reroute] touched nets, all $count routed signal nets are routed again"
  }
  eco_detailed_route {*}$route_options -output_drc $reports/$stage.drc.rpt
  if {![file exists $reports/$stage.drc.rpt]} { error "eco: the router wrote no route report $stage.drc.rpt" }

  # Keep the routed block before the antenna rounds, so that a later failure does not cost the route
  write_db $::build/${stage}_routed.odb
  return [list $relaxed $full_reroute [antenna_rounds $stage $antenna_rounds $route_options] $overflow]
}

# Antenna rounds on a routed block: diodes, then an incremental detailed route, until no net is over the ratio or
# the rounds are used up. Returns the nets left over the ratio.
proc antenna_rounds {stage antenna_rounds route_options} {
  set reports $::build/reports
  set fences [lift_fences]
  set round 0
  set antennas [check_antennas -report_file $reports/$stage.antenna.rpt]
  while {$antennas > 0 && $round < $antenna_rounds} {
    incr round
    repair_antennas $::env(DIODE_CELL)
    release_congested_guides
    set options $route_options
    lappend options -droute_end_iter [expr {$round < $antenna_rounds ? 12 : 30}]
    eco_detailed_route {*}$options -output_drc $reports/$stage.drc.rpt
    set antennas [check_antennas -report_file $reports/$stage.antenna.rpt]
    puts "eco: antenna round $round, $antennas nets over the ratio, [drt::detailed_route_num_drvs] router violations"
  }
  rebuild_fences $fences
  return $antennas
}

# Clear the congestion mark on the guides that antenna repair routed
# The global router marks the guides that it routes in a congested block, and the detailed router then refuses the
# block (DRT-0352). The incremental route above allows its congestion, but the diode nets that repair_antennas
# routes afterwards came back marked, which stopped run L's first antenna round. Each marked guide is written
# again, unmarked, with the same box and layers.
proc release_congested_guides {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    foreach guide [$net getGuides] {
      if {![$guide isCongested]} continue
      set copy [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] 0]
      $copy setIsJumper [$guide isJumper]
      $copy setIsConnectedToTerm [$guide isConnectedToTerm]
      odb::dbGuide_destroy $guide
      incr count
    }
  }
  puts "eco: $count congested guides unmarked"
}

# Write the block, extract it at every corner in sessions of their own, and read the result back
proc write_and_extract {stage} {
  global_connect
  require_supplies
  write_db $::build/$stage.odb
  report_stage $stage
  extract_corners $::build/$stage.odb $::build/$stage
  read_parasitics $::build/$stage
}

# Reports of a round's result
proc report_round {stage} {
  set reports $::build/reports
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.electrical.txt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap input fanout} \
    -digits 3 > $reports/$stage.paths.txt
}
