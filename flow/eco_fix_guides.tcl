# Fresh route guides for the second closing round
# A route session saves the detailed router's own guides (-save_guide_updates), and the global router's incremental
# mode could not build a route tree from such guides: the second round's setup repair on run R2's first round stopped
# with RSZ-0074 on net _08617_, whose saved guides reach one of its four pin cells in the global router's view,
# though they are the same as before the first round (runs/run_r2.rst). So every net is routed globally again on the
# routed block, which changes its guides only; the wires stay. The extraction and the route's marker report of the
# input go with the block under the new stage name, since the round reads them by that name.
source flow/common.tcl
foreach name {ECO_FIX_GUIDES_INPUT ECO_FIX_GUIDES_STAGE GRT_ADJUSTMENTS GRT_ITERATIONS} {
  if {![info exists ::env($name)]} { error "eco_fix_guides: $name is not set" }
}
set input $::env(ECO_FIX_GUIDES_INPUT)
set stage $::env(ECO_FIX_GUIDES_STAGE)
set reports $build/reports
file delete -force $build/$stage.odb
read_db $build/$input.odb

set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
tee -file $reports/$stage.route.log [list global_route -allow_congestion \
  -congestion_iterations $::env(GRT_ITERATIONS) -congestion_report_file $reports/$stage.congestion.rpt]
set handle [open $reports/$stage.route.log]
set text [read $handle]
close $handle
set relaxed [llength [regexp -all -inline {GRT-0273[^\n]*} $text]]
set overflow ""
set found 0
foreach line [split $text \n] {
  if {[string match "*Final congestion report*" $line]} { set found 1 }
  if {$found && [regexp {^Total\s.*\s(\d+)\s*$} $line -> total]} {
    set overflow $total
    set found 0
  }
}
if {$overflow eq ""} { error "eco_fix_guides: no final congestion table in $reports/$stage.route.log" }
puts "eco_fix_guides: every net routed globally again, overflow $overflow, trunk rule relaxed on $relaxed nets"

foreach corner {slow fast typical} {
  file copy -force $build/$input.$corner.spef $build/$stage.$corner.spef
}
file copy -force $reports/$input.drc.rpt $reports/$stage.drc.rpt
write_db $build/$stage.odb
puts "eco_fix_guides: $stage.odb written"
