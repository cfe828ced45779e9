# Congestion estimate
source flow/common.tcl
read_db $build/6_placed.odb
set block [ord::get_db_block]
set reports $build/reports
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CLOCK_LAYERS)

# Set capacity per layer
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route once with few repair passes, since only the overflow is wanted here
global_route -allow_congestion -verbose -congestion_iterations $::env(CONGESTION_ITERATIONS) \
  -congestion_report_file $reports/7_congestion.rpt

# Split the overflow between macros and the rest
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}
set over_macros 0
set elsewhere 0
set handle [open $reports/7_congestion.rpt]
set text [read $handle]
close $handle
set pattern {overflow:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)}
foreach {- overflow x0 y0 x1 y1} [regexp -all -inline $pattern $text] {
  set x [expr {round(($x0 + $x1) / 2 * $dbu)}]
  set y [expr {round(($y0 + $y1) / 2 * $dbu)}]
  set inside 0
  foreach box $macro_boxes {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { set inside 1 }
  }
  if {$inside} { incr over_macros $overflow } else { incr elsewhere $overflow }
}
set handle [open $reports/7_congestion.split.txt w]
puts $handle "gcell_overflow_over_macros $over_macros"
puts $handle "gcell_overflow_elsewhere $elsewhere"
close $handle
puts "congestion: gcell overflow $over_macros over macros, $elsewhere elsewhere"

# Timing on global-route parasitics
read_timing_views
read_constraints func
set_wire_models
estimate_parasitics -global_routing
set handle [open $reports/7_congestion.timing.txt w]
puts $handle [format "worst slack max %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $handle [format "tns max %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $handle
puts "congestion: [join [split [exec cat $reports/7_congestion.timing.txt] \n] {, }]"
