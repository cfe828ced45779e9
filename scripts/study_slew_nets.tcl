# Nets behind slew misses
# Reads a database and a list of pins (one pin a line, as sign-off's max_slew report names them), and prints for each
# net that holds such a pin: the pins over, the net's pins, the pins' half-perimeter, the routed wire length and the
# driver. Inputs: DB, PINS.
foreach name {DB PINS} {
  if {![info exists ::env($name)]} { error "study_slew_nets: $name is not set" }
}
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set last {}
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      if {$last ne ""} { set length [expr {$length + abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}] }
      set last [list $x $y]
    }
  }
  return $length
}

set handle [open $::env(PINS)]
set pins [split [string trim [read $handle]] \n]
close $handle
set nets {}
set unknown 0
foreach pin $pins {
  set split [string last / $pin]
  set name [string range $pin 0 [expr {$split - 1}]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
  if {$inst eq "NULL"} {
    puts "study_slew_nets: no instance for $pin"
    incr unknown
    continue
  }
  set term [$inst findITerm [string range $pin [expr {$split + 1}] end]]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} { error "study_slew_nets: pin $pin has no net" }
  dict incr nets [[$term getNet] getName]
}
dict for {name over} $nets {
  set net [$block findNet $name]
  set xs {}
  set ys {}
  set driver "-"
  foreach term [$net getITerms] {
    set box [$term getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
    if {[$term isOutputSignal]} { set driver "[[$term getInst] getName] [[[$term getInst] getMaster] getName]" }
  }
  set perimeter [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  puts [format "study_slew_nets: %s over %d pins %d hpwl %.0f wire %.0f driver %s" $name $over \
    [llength [$net getITerms]] $perimeter [expr {double([wire_length $net]) / $dbu}] $driver]
}
puts "study_slew_nets: [llength $pins] pins on [dict size $nets] nets, $unknown not found"
if {$unknown > 0} { exit 1 }
