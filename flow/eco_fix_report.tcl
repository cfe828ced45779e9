# Result of the closing ECO round: write the block, extract it at every corner, and report its timing
source flow/common.tcl
source flow/corners.tcl
source flow/eco_procs.tcl
foreach name {ECO_FIX_STAGE} {
  if {![info exists ::env($name)]} { error "eco_fix_report: $name is not set" }
}
set stage $::env(ECO_FIX_STAGE)
set reports $build/reports
read_db $build/${stage}_routed.odb
read_corner_views {slow fast}
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set_wire_models

write_and_extract $stage

# Every net with wires must be annotated in full
# A driver whose net reaches some of its pins without parasitics is an open that the router did not report (run R's
# closing round, runs/run_r.rst). The round fails on it, so that no stage after it reads an open net. The corners are
# extracted from the same wires, so one count serves them all.
tee -variable annotation [list report_parasitic_annotation -report_unannotated]
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial_total]} {
  error "eco_fix_report: no count of partially annotated drivers in report_parasitic_annotation"
}
set handle [open $reports/$stage.annotation.txt w]
puts $handle $annotation
close $handle
set handle [open $reports/$stage.route.txt a]
puts $handle "partially_annotated_drivers $partial_total"
close $handle
if {$partial_total > 0} {
  error "eco_fix_report: $partial_total drivers reach some of their loads without parasitics (open nets), see\
$reports/$stage.annotation.txt"
}
set after [corner_slacks]
read_constraints shift
set_propagated_clock [all_clocks]
set shift_after [corner_slacks]
read_constraints func
set_propagated_clock [all_clocks]
lassign [clock_slew_session $build/$stage.odb $build/$stage.typical.spef $reports/$stage.clock_slew.txt] \
  clock_slew_over clock_slew_after

set summary $reports/$stage.summary.txt
set handle [open $summary w]
foreach part {reroute route before} {
  set source [open $reports/$stage.$part.txt]
  set text [string trim [read $source]]
  close $source
  # The list of rerouted nets stays in its own report
  if {$part eq "reroute"} { set text [string range $text 0 [expr {[string first "\nnets" "$text\n"] - 1}]] }
  puts $handle $text
}
puts $handle [format "clock_pin_slew_typical %.4f after, %d pins over %.3f" $clock_slew_after $clock_slew_over \
  $clock_slew_limit]
puts $handle "after\n$after"
puts $handle "shift after\n$shift_after"
close $handle
report_round $stage
puts "eco_fix_report: after\n$after\nshift\n$shift_after"
