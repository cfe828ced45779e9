# Timing of a routed database at the slow corner, on its own extraction
# STUDY_INPUT names the database and STUDY_PREFIX the files to write. The block is extracted with the kit's max-RC
# rules, as sign-off extracts the slow corner, and timed in the functional mode with the flow's constraints. The
# report gives setup, TNS and hold, and the spread and latest of the clock arrivals at the register and SRAM clock
# pins by clock.
source flow/common.tcl
source flow/corners.tcl
set input $::env(STUDY_INPUT)
set prefix $::env(STUDY_PREFIX)
read_db $input
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_DIR)/rules.openrcx.sky130A.max.calibre
write_spef $prefix.slow.spef
read_corner_views {slow}
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
read_spef -corner slow $prefix.slow.spef
set lines [list "database $input" [corner_slacks]]
dict for {corner clocks} [clock_sink_arrivals] {
  dict for {clock pins} $clocks {
    set times [lsort -real [dict values $pins]]
    lappend lines [format "%s %s: %d clock pins, arrival %.3f to %.3f ns, spread %.3f ns" $corner $clock \
      [llength $times] [expr {[lindex $times 0] * 1e9}] [expr {[lindex $times end] * 1e9}] \
      [expr {([lindex $times end] - [lindex $times 0]) * 1e9}]]
  }
}
set handle [open $prefix.timing.txt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
