# Detailed route
source flow/common.tcl
set_thread_count $::env(ROUTE_THREADS)
read_db $build/8_grt.odb
set reports $build/reports

# Route on the global guides
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CLOCK_LAYERS)
detailed_route -output_drc $reports/9_route.drc.rpt \
  -output_guide_coverage $reports/9_route.guide_coverage.csv -save_guide_updates

# Record what the router left
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/9_route.antenna.rpt]
set handle [open $reports/9_route.drc.txt w]
puts $handle "router_violations $violations"
puts $handle "antenna_nets $antennas"
close $handle
puts "detail_route: $violations router violations, $antennas nets over the antenna ratio"

global_connect
require_supplies
write_db $build/9_route.odb
report_stage 9_route
