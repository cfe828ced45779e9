# Clock-pin slew at the typical corner
# Sign-off limits the slew at register clock pins at the typical corner, and the flow's sessions load the slow and
# fast views only, so this session reads the typical view on its own. It lists every tree cell that drives a
# register clock pin over CLOCK_SLEW_LIMIT_NS, with its cell and the slowest edge of its pins, into
# CLOCK_SLEW_REPORT. Parasitics come from CLOCK_SLEW_SPEF when it is given, and from placement otherwise.
source flow/common.tcl
source flow/corners.tcl
foreach name {CLOCK_SLEW_DB CLOCK_SLEW_LIMIT_NS CLOCK_SLEW_REPORT} {
  if {![info exists ::env($name)]} { error "clock_slew: $name is not set" }
}
read_db $::env(CLOCK_SLEW_DB)
read_corner_views {typical}
set_wire_models

# Functional constraints with the typical corner's grade
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) tt_025C_1v80
set ::env(SIGNOFF_ROLE) typical
set ::SIGNOFF_MODE func
set ::SIGNOFF_CORNER tt_025C_1v80
set ::SIGNOFF_ROLE typical
guard_queries
source constraints/func.sdc
sta::set_analysis_type_cmd on_chip_variation
set_propagated_clock [all_clocks]

if {[info exists ::env(CLOCK_SLEW_SPEF)] && $::env(CLOCK_SLEW_SPEF) ne ""} {
  read_spef $::env(CLOCK_SLEW_SPEF)
} else {
  estimate_parasitics -placement
}

# Slowest edge at each register clock pin that is not tied
set limit [expr {$::env(CLOCK_SLEW_LIMIT_NS) * 1e-9}]
set drivers {}
set worst 0.0
set worst_pin ""
set pins 0
set over 0
sta::worst_slack_cmd max
foreach pin [all_registers -clock_pins] {
  if {[sta::pin_sim_logic_value $pin] in {0 1}} continue
  incr pins
  set vertex [lindex [$pin vertices] 0]
  set slew [expr {max([$vertex slew rise max], [$vertex slew fall max])}]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew <= $limit} continue
  incr over
  set driver ""
  foreach other [get_pins -of_objects [$pin net]] {
    if {[$other is_driver]} { set driver [$other instance] }
  }
  if {$driver eq ""} { error "clock_slew: no driver for [get_full_name $pin]" }
  set name [get_full_name $driver]
  if {![dict exists $drivers $name] || [lindex [dict get $drivers $name] 1] < $slew} {
    dict set drivers $name [list [get_property $driver ref_name] $slew]
  }
}
if {$pins == 0} { error "clock_slew: no register clock pins" }

set handle [open $::env(CLOCK_SLEW_REPORT) w]
puts $handle [format "pins %d over %d worst %.4f at %s" $pins $over [expr {$worst * 1e9}] $worst_pin]
dict for {name record} $drivers {
  lassign $record master slew
  puts $handle [format "driver %s %s %.4f" $name $master [expr {$slew * 1e9}]]
}
close $handle
puts [format "clock_slew: %d of %d clock pins over %.3f ns at typical, worst %.4f ns at %s, %d drivers" \
  $over $pins $::env(CLOCK_SLEW_LIMIT_NS) [expr {$worst * 1e9}] $worst_pin [dict size $drivers]]
