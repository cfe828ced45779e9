# Repair and detailed placement
source flow/common.tcl
source flow/channels.tcl
read_db $build/5_chains.odb
read_timing_views
read_constraints func
keep_dont_use
set_wire_models
set block [ord::get_db_block]

# Timing before repair
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

# Free the test pins during repair
# Scan enable reaches every flop, and repair leaves nets under case analysis alone, so the test pins are released
# and given a budget until the repair is done.
set test_pins [get_ports {scan_mode scan_en}]
unset_case_analysis $test_pins
set_input_delay -clock core_clk 0.0 $test_pins

# Limit fanout in the flow alone
# Without a limit, repair_design buffers the reset and enable nets as long chains of slew buffers. The SDC sets no
# fanout limit, so sign-off does not hold the design to this one.
set_max_fanout $::env(MAX_FANOUT) [current_design]

# Buffer ports and repair slew, capacitance and fanout
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(CAP_MARGIN_PCT)
set_case_analysis 0 $test_pins
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI

# Legalize
# The tie cell breaks a spacing rule beside some cells, so it keeps one site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
clear_channels
detailed_placement

# Timing after design repair
set reports $build/reports
estimate_parasitics -placement
report_worst_slack -max -digits 3 > $reports/6_placed.design_timing.txt
report_tns -digits 3 >> $reports/6_placed.design_timing.txt
puts "repair: after design repair [exec cat $reports/6_placed.design_timing.txt]"

# Repair setup at the aged slow corner
set repair_options [list -setup -setup_margin $::env(SETUP_MARGIN_NS) -repair_tns $::env(REPAIR_TNS_PCT) \
  -max_passes $::env(REPAIR_MAX_PASSES) -verbose]
repair_timing {*}$repair_options
puts [format "repair: after timing repair wns %.3f tns %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

# Remove long rebuffer chains
# Timing repair can string many rebuffer cells along one side path and then give up on it. Such chains are taken out
# and the path repaired once more. The list is checked first, because remove_buffers without names strips every buffer.
set next_of {}
set has_parent {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} continue
  set output [[$inst findITerm X] getNet]
  if {$output eq "NULL"} continue
  foreach load [$output getITerms] {
    set other [$load getInst]
    if {$other ne $inst && [string match rebuffer* [$other getName]] && [$load isInputSignal]} {
      dict lappend next_of [$inst getName] [$other getName]
      dict set has_parent [$other getName] 1
    }
  }
}
set chained {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match rebuffer* $name] || [dict exists $has_parent $name]} continue
  set chain [list $name]
  set front [list $name]
  while {$front ne ""} {
    set step {}
    foreach member $front {
      if {[dict exists $next_of $member]} { lappend step {*}[dict get $next_of $member] }
    }
    lappend chain {*}$step
    set front $step
  }
  if {[llength $chain] >= $::env(REBUFFER_CHAIN_LIMIT)} { lappend chained {*}$chain }
}
puts "repair: [llength $chained] buffers in rebuffer chains of $::env(REBUFFER_CHAIN_LIMIT) or more"
if {[llength $chained] > 0} {
  remove_buffers {*}[get_cells $chained]
  estimate_parasitics -placement
  repair_timing {*}$repair_options
  puts [format "repair: after chain removal wns %.3f tns %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
}
clear_channels
detailed_placement

# Repair what legalization moved
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(CAP_MARGIN_PCT)
clear_channels
detailed_placement
check_placement -verbose
global_connect
require_supplies
write_db $build/6_placed.odb
report_stage 6_placed

# Timing at placement
estimate_parasitics -placement
report_worst_slack -max -digits 3 > $reports/6_placed.timing.txt
report_tns -digits 3 >> $reports/6_placed.timing.txt
report_worst_slack -min -digits 3 >> $reports/6_placed.timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/6_placed.timing.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap input fanout} \
  -digits 3 > $reports/6_placed.paths.txt
puts [exec cat $reports/6_placed.timing.txt]

# Switch loop stages
# Each entry of SWITCH_STAGES is a stage name and the pattern of its capturing registers.
if {[info exists ::env(SWITCH_STAGES)] && $::env(SWITCH_STAGES) ne ""} {
  set handle [open $reports/6_placed.loop.txt w]
  foreach {stage pattern} $::env(SWITCH_STAGES) {
    set ends [get_pins -quiet $pattern]
    if {$ends eq ""} { error "repair: switch stage $stage matches no register pin ($pattern)" }
    set path [lindex [find_timing_paths -path_delay max -to $ends -group_path_count 1] 0]
    puts $handle [format "%-12s slack %8.3f ns  %s" $stage [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
  }
  close $handle
  puts [exec cat $reports/6_placed.loop.txt]
}
