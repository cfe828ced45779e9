# Detailed route of the closing ECO round, one attempt a session
# Reads ECO_FIX_STAGE_unrouted.odb, whose changed nets have no wires and new guides, and routes it with every other
# wire in place. The router can stop with DRT-1231 on a pin of an unchanged cell whose access points the kept wires
# of its neighbours cover. The attempt then appends those pins to ECO_FIX_STAGE.access_pins.txt and exits with
# status 3, and the next attempt, in a new session, starts again from the unrouted block with the wires of each
# listed pin's net and of every net within 2 um of a listed pin removed as well. A second detailed route in the
# session that failed kept the failed attempt's violations (runs/run_o.rst), hence a new session each time.
# Trunk nets are routed again from their guides in every attempt (see below).
# After the route, antennas are repaired in up to ECO_FIX_ANTENNA_ROUNDS rounds, each with an incremental route; a
# DRT-1231 there ends the attempt the same way.
source flow/common.tcl
source flow/eco_procs.tcl
foreach name {ECO_FIX_STAGE ECO_FIX_ANTENNA_ROUNDS} {
  if {![info exists ::env($name)]} { error "eco_fix_route: $name is not set" }
}
set stage $::env(ECO_FIX_STAGE)
set reports $build/reports
set pins_file $reports/$stage.access_pins.txt
read_db $build/${stage}_unrouted.odb
set block [ord::get_db_block]
file delete -force $build/${stage}_routed.odb

# Route the trunk nets again from their guides
# An incremental detailed route that reads the wires of nets under a non-default rule from the database writes
# them back changed: in run R's closing round it moved 309 of the 446 trunk nets near their pins and left 211 of
# them open, a wide segment written as a single point (runs/run_r.rst). Nets that the router routes from their
# guides in the same session came out whole, so every trunk net's wire is removed and routed again.
set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  if {[llength [$net getGuides]] == 0} { error "eco_fix_route: trunk net [$net getName] has no route guides" }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr trunk_nets
  }
}
puts "eco_fix_route: $trunk_nets trunk nets routed again from their guides"

# Remove the wires around the pins that earlier attempts found without access
set listed {}
if {[file exists $pins_file]} {
  set handle [open $pins_file]
  set listed [lsort -unique [split [string trim [read $handle]] \n]]
  close $handle
}
if {[llength $listed] > 0} {
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  set boxes {}
  set nets {}
  foreach pin $listed {
    set split [string last / $pin]
    set name [string range $pin 0 [expr {$split - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $name]] }
    if {$inst eq "NULL"} { error "eco_fix_route: no instance for pin $pin" }
    set term [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} { error "eco_fix_route: pin $pin has no net" }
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
  puts "eco_fix_route: [llength $listed] pins without access in earlier attempts, [llength $nets] nets around them\
routed again"
}

# Route, or list the pins without access and stop
proc route_or_stop {args} {
  set_thread_count $::env(ROUTE_THREADS)
  set failed [catch {tee -variable output [list detailed_route {*}$args]} message]
  set_thread_count $::env(THREADS)
  if {!$failed} return
  set found {}
  foreach text [list $output $message] {
    foreach {- pin} [regexp -all -inline {DRT-1231\]? Pin (\S+) does not have access point} $text] {
      lappend found $pin
    }
  }
  if {[llength $found] == 0} { error "eco_fix_route: detailed route failed: $message" }
  set handle [open $::pins_file a]
  foreach pin [lsort -unique $found] { puts $handle $pin }
  close $handle
  puts "eco_fix_route: the router stopped with DRT-1231 on [llength [lsort -unique $found]] pins without an access\
point: [lsort -unique $found]; they are listed in $::pins_file for the next attempt"
  exit 3
}
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CLOCK_LAYERS)
route_or_stop -save_guide_updates -output_drc $reports/$stage.drc.rpt
if {![file exists $reports/$stage.drc.rpt]} { error "eco_fix_route: the router wrote no route report $stage.drc.rpt" }
set violations [drt::detailed_route_num_drvs]
puts "eco_fix_route: routed with $violations violations"

# Antenna rounds
set fences [lift_fences]
set round 0
set antennas [check_antennas -report_file $reports/$stage.antenna.rpt]
set antenna_log [list $antennas]
while {$antennas > 0 && $round < $::env(ECO_FIX_ANTENNA_ROUNDS)} {
  incr round
  repair_antennas $::env(DIODE_CELL)
  release_congested_guides
  route_or_stop -save_guide_updates -droute_end_iter [expr {$round < $::env(ECO_FIX_ANTENNA_ROUNDS) ? 12 : 30}] \
    -output_drc $reports/$stage.drc.rpt
  set violations [drt::detailed_route_num_drvs]
  set antennas [check_antennas -report_file $reports/$stage.antenna.rpt]
  lappend antenna_log $antennas
  puts "eco_fix_route: antenna round $round, $antennas nets over the ratio, $violations router violations"
}
rebuild_fences $fences

set handle [open $reports/$stage.route.txt w]
puts $handle "access_pins [llength $listed]"
puts $handle "trunk_nets_rerouted $trunk_nets"
puts $handle "router_violations $violations"
puts $handle "antenna_nets $antennas"
puts $handle "antenna_rounds $antenna_log"
close $handle
write_db $build/${stage}_routed.odb
puts "eco_fix_route: ${stage}_routed.odb written"
