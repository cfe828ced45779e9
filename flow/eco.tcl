# Routed-database ECO
source flow/common.tcl
source flow/channels.tcl
source flow/corners.tcl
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

proc read_parasitics {spef} {
  foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
  }
}

# Detailed route that recovers from pins without an access point
# After an ECO the router can stop with DRT-1231 on a pin of an unchanged cell on a rerouted net. Its pin access
# runs again on the routed block, where other nets' wires can cover every access point of such a pin. The wires of
# that pin's net and of every net with a wire within 2 um of the pin are destroyed, and the route runs again, up to
# three times.
set access_retries 3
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
    if {![catch {tee -variable output [list detailed_route {*}$args]} message]} { return }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
    if {[llength $pins] == 0 || $attempt >= $::access_retries} {
      error "eco: detailed route failed: $message"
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

# Extract the routed database in a session of its own
# extract_parasitics reorders the wires that it measures and can leave shorts in the block, so this session, which
# writes the block, runs it only after the block is written.
set script $build/10_eco.extract.tcl
set handle [open $script w]
puts $handle [list read_db $build/9_route.odb]
puts $handle [list extract_parasitics -ext_model_file $::env(RCX_RULES)]
puts $handle [list write_spef $build/9_route.spef]
close $handle
exec openroad -no_init -no_splash -exit $script >@ stdout 2>@ stderr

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
lassign [clock_slew_session $build/9_route.odb $build/9_route.spef $reports/9_route.clock_slew.txt] \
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

lassign [snapshot] cells_before nets_before
set upsized 0
set split 0
dict for {name master} $slow_clock_drivers {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco: no tree cell $name" }
  set bigger [stronger_cell $master]
  if {$bigger ne ""} {
    $inst swapMaster [[ord::get_db] findMaster $bigger]
    incr upsized
  } elseif {[split_clock_cell $inst]} {
    incr split
  } else {
    puts "eco: $name ($master) has neither a stronger cell nor a load to split"
  }
}
puts "eco: $upsized tree cells upsized and $split split for clock-pin slew at typical"

# Read the parasitics and count what is open
read_parasitics $build/9_route.spef
set handle [open $reports/9_route.drc.txt]
set text [read $handle]
close $handle
if {![regexp {router_violations (\d+)} $text -> router_violations]} {
  error "eco: no router violation count in $reports/9_route.drc.txt"
}
set items [open_items]
if {$router_violations > 0} { dict set items router $router_violations }
if {$clock_slew_over > 0} { dict set items clock_slew $clock_slew_over }
set before [corner_slacks]
puts "eco: before\n$before"
puts "eco: open items [expr {[dict size $items] ? $items : {none}}]"

# Leave the database alone when nothing is open
if {[dict size $items] == 0} {
  file copy -force $build/9_route.odb $build/10_eco.odb
  set handle [open $summary w]
  puts $handle "changed_cells 0"
  puts $handle "rerouted_nets 0"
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
# register's arrival at or below the latest sink, so insertion delay and skew do not grow. A leaf net that keeps no
# register pin becomes a trunk net and takes the trunk rule.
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
    set leaf [$block findNet $net]
    set keeps 0
    foreach term [$leaf getITerms] {
      if {![$term isInputSignal]} continue
      set master [$term getInst]
      set master [$master getMaster]
      if {[$master isBlock] || ([[$term getMTerm] getName] eq "CLK" && ![string match *sdlclkp* [$master getName]])} {
        incr keeps
      }
    }
    if {$keeps == 0} { assign_ndr -ndr clock_trunk -net [$leaf getName] }
    [[[$block findInst $name] findITerm X] getNet] setSigType CLOCK
    incr inserted
    puts [format "eco: useful skew %s on %s, %d registers, %s adds %.3f ns of %.3f needed, %.3f to spare" \
      $name $net [llength $pins] $best $best_added $need $room]
  }
  return $inserted
}
set skewed [useful_skew]
puts "eco: $skewed useful-skew buffers"

# Repair slew, capacitance, setup and hold at both corners
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(CAP_MARGIN_PCT)
# Setup repair stops at its pass limit with endpoints left, and a further call starts from the new netlist, so it is
# called again, up to three times, while it gains at least 10 ps.
set worst [sta::worst_slack_cmd max]
for {set call 1} {$call <= 3} {incr call} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN_NS) -max_passes $::env(ECO_MAX_PASSES) -verbose
  set now [sta::worst_slack_cmd max]
  puts "eco: setup repair call $call, worst slack [format %.3f [sta::time_sta_ui $now]] ns"
  if {$now >= 0 || $now - $worst < 10e-12} break
  set worst $now
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS) -max_passes $::env(ECO_MAX_PASSES) -verbose

# Repair hold in shift mode
# The clock changes above move the scan paths' hold too, and sign-off times shift mode, so its hold is repaired as
# after the tree, and the functional constraints are read back.
read_constraints shift
set_propagated_clock [all_clocks]
foreach line [split [corner_slacks] \n] { puts "eco: shift $line" }
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS) -max_passes $::env(ECO_MAX_PASSES) -verbose
set shift_after [corner_slacks]
read_constraints func
set_propagated_clock [all_clocks]

# Legalize new and resized cells only
# Every unchanged cell is locked, so that the legalizer moves only what the repair added or resized.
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
check_placement -verbose

# Find the changed cells and the nets to reroute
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

# Add the nets that the router left with markers
set handle [open $reports/9_route.drc.rpt]
foreach {- name} [regexp -all -inline {net:(\S+)} [read $handle]] {
  set net [$block findNet [string map {\\ {}} $name]]
  if {$net ne "NULL" && ![$net isSpecial]} { dict set reroute [$net getName] 1 }
}
close $handle
puts "eco: [llength $changed] cells added or changed, $removed removed, [dict size $reroute] nets to reroute"

# Leave the database alone when the repair changed nothing
if {[llength $changed] == 0 && $removed == 0 && [dict size $reroute] == 0} {
  file copy -force $build/9_route.odb $build/10_eco.odb
  set handle [open $summary w]
  puts $handle "changed_cells 0"
  puts $handle "rerouted_nets 0"
  puts $handle "before\n$before"
  close $handle
  puts "eco: the repair changed nothing, 10_eco.odb is 9_route.odb"
  exit
}

# Reroute the touched nets
foreach name [dict keys $reroute] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
tee -file $reports/10_eco.route.log [list global_route -end_incremental]
set handle [open $reports/10_eco.route.log]
set relaxed [llength [regexp -all -inline {GRT-0273[^\n]*} [read $handle]]]
close $handle
set route_options [list -save_guide_updates]

# The router keeps the wires of every net that it is not given, so a large change has no room in a crowded region:
# 1,768 touched nets stalled at 25,309 violations over ten iterations (runs/routed_pass.rst). Beyond 200 touched
# nets, every signal wire is destroyed and the whole block is routed again on the updated guides.
set full_reroute [expr {[dict size $reroute] > 200}]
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
  puts "eco: [dict size $reroute] touched nets, all $count routed signal nets are routed again"
}
eco_detailed_route {*}$route_options -output_drc $reports/10_eco.drc.rpt

# Keep the routed block before the antenna rounds, so that a later failure does not cost the route
write_db $build/10_eco_routed.odb

# Diode nets are routed incrementally, and a route that makes no progress stops after twelve iterations
lappend route_options -droute_end_iter 12

# Lift the channel fences for antenna repair
# The legalizer inside repair_antennas cannot place a diode that joins no fence inside a channel (DPL-0036 on 11
# diodes, runs/routed_pass.rst), so the fences are lifted as at global route and rebuilt with the new diodes.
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

# Repair antennas on the new wires
set round 0
set antennas [check_antennas -report_file $reports/10_eco.antenna.rpt]
while {$antennas > 0 && $round < $::env(ECO_ANTENNA_ROUNDS)} {
  incr round
  repair_antennas $::env(DIODE_CELL)
  eco_detailed_route {*}$route_options -output_drc $reports/10_eco.drc.rpt
  set antennas [check_antennas -report_file $reports/10_eco.antenna.rpt]
  puts "eco: antenna round $round, $antennas nets over the ratio"
}

# Rebuild the channel fences with the diodes that stand in them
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
set violations [drt::detailed_route_num_drvs]

# Write the block before it is extracted
global_connect
require_supplies
write_db $build/10_eco.odb
report_stage 10_eco

# Timing after the ECO
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/10_eco.spef
read_parasitics $build/10_eco.spef
set after [corner_slacks]
lassign [clock_slew_session $build/10_eco.odb $build/10_eco.spef $reports/10_eco.clock_slew.txt] \
  clock_slew_over clock_slew_after
set handle [open $summary w]
puts $handle "changed_cells [llength $changed]"
puts $handle "removed_cells $removed"
puts $handle "rerouted_nets [dict size $reroute]"
puts $handle "full_reroute $full_reroute"
puts $handle "trunks_relaxed $relaxed"
puts $handle "router_violations $violations"
puts $handle "antenna_nets $antennas"
puts $handle "clock_tree_cells_upsized $upsized"
puts $handle "clock_tree_cells_split $split"
puts $handle "useful_skew_buffers $skewed"
puts $handle [format "clock_pin_slew_typical %.4f before %.4f after, %d pins over %.3f after" $clock_slew_before \
  $clock_slew_after $clock_slew_over $clock_slew_limit]
puts $handle "before\n$before"
puts $handle "after\n$after"
puts $handle "shift after repair, before legalization and routing\n$shift_after"
close $handle
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/10_eco.electrical.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap input fanout} \
  -digits 3 > $reports/10_eco.paths.txt
puts "eco: after\n$after"
puts "eco: $violations router violations, $antennas nets over the antenna ratio"
