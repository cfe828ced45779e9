# Signal route around held trunks, in a session read from DEF
# STUDY_STEP picks the step:
#   export  from the trunk route's database, give the other nets their guides back, hold the trunks as special
#           wiring and write the block as DEF
#   route   read that DEF with the physical views, give the other nets their guides, route them with the normal
#           layer range and write the result as DEF
#   import  read the spliced DEF (scripts/study_trunk_splice.py) and write a database for the checks
# The session that holds the trunks in a database read with read_db stopped with signal 11 while the router wrote
# its result back (runs/trunk_hold.rst); this study reads the held block from DEF instead.
source scripts/study_trunk_procs.tcl

set step $::env(STUDY_STEP)
set reports $::env(STUDY_REPORTS)
set_thread_count [expr {[info exists ::env(STUDY_THREADS)] ? $::env(STUDY_THREADS) : 4}]
file mkdir $reports
set started [clock seconds]

proc progress {text} {
  puts "study_trunk_hold_def: $::step [expr {[clock seconds] - $::started}] s, $text"
}

proc read_lines {path} {
  set handle [open $path]
  set lines [split [string trimright [read $handle] \n] \n]
  close $handle
  return $lines
}

proc read_views {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach macro $::env(SRAM_MACROS) {
    read_lef $::env(VIEWS)/$macro.lef
  }
}

if {$step eq "export"} {
  read_db $::env(STUDY_INPUT)
  set block [ord::get_db_block]
  set trunks [trunk_nets $block]
  set others 0
  foreach net [$block getNets] {
    if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getNonDefaultRule] eq "NULL"} {
      $net clearSpecial
      incr others
    }
  }
  progress "[llength $trunks] trunk nets, $others other nets made routable again"
  # The trunks' routed form is written first, for the splice
  write_def $::env(STUDY_TRUNK_DEF)
  hold_nets $block $trunks
  write_def $::env(STUDY_HELD_DEF)
  progress "wrote $::env(STUDY_TRUNK_DEF) and $::env(STUDY_HELD_DEF)"
} elseif {$step eq "route"} {
  read_views
  read_def $::env(STUDY_HELD_DEF)
  set block [ord::get_db_block]
  progress "[restore_guides $block [read_lines $::env(STUDY_GUIDES)]] guides restored"
  set held 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net isSpecial] && [llength [$net getSWires]] > 0} { incr held }
  }
  if {$held == 0} { error "study_trunk_hold_def: the DEF holds no trunk as special wiring" }
  progress "$held trunks held as special wiring"
  set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CLOCK_LAYERS)
  set iterations [expr {[info exists ::env(STUDY_ITERATIONS)] ? $::env(STUDY_ITERATIONS) : 64}]
  detailed_route -output_drc $reports/hold_def_route.drc.rpt -droute_end_iter $iterations
  set violations [drt::detailed_route_num_drvs]
  progress "other nets routed, $violations router violations"
  set handle [open $reports/hold_def_route.drc.txt w]
  puts $handle "router_violations $violations"
  close $handle
  write_def $::env(STUDY_ROUTED_DEF)
  progress "wrote $::env(STUDY_ROUTED_DEF)"
} elseif {$step eq "import"} {
  read_views
  read_def $::env(STUDY_SPLICED_DEF)
  # The flow's databases hold the SRAM clock pins as clock pins, which their LEF views do not say, and the trunk check
  # tells leaf nets from trunks by that
  foreach macro $::env(SRAM_MACROS) {
    foreach pin {clk0 clk1} {
      [[[ord::get_db] findMaster $macro] findMTerm $pin] setSigType CLOCK
    }
  }
  set block [ord::get_db_block]
  set trunks [trunk_nets $block]
  set open 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} { incr open }
  }
  progress "[llength $trunks] trunk nets, $open signal nets with two or more pins and no wire"
  set antennas [check_antennas -report_file $reports/hold_def.antenna.rpt]
  progress "$antennas nets over the antenna ratio"
  write_db $::env(STUDY_OUTPUT)
  progress "wrote $::env(STUDY_OUTPUT)"
} else {
  error "study_trunk_hold_def: unknown step $step"
}
