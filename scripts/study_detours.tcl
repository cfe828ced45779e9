# Detour study
# Reads a routed database and a max-slew report, and prints for each net that holds a violating standard-cell pin its
# pin count, the half-perimeter of its pins, its routed wire length and their ratio, and the middle of its pins.
# Usage: DB=11_final.odb SLEW_REPORT=max_slew.rpt openroad -exit scripts/study_detours.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0.0 }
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
  return [expr {$length / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set report [open $::env(SLEW_REPORT)]
set nets {}
set pins {}
while {[gets $report line] >= 0} {
  if {![string match *VIOLATED* $line] || [string match *u_macro/* $line]} continue
  set name [lindex $line 0]
  set cut [string last / $name]
  set inst_name [string range $name 0 [expr {$cut - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]] }
  if {$inst eq "NULL"} { error "study: instance $inst_name not found" }
  set term [$inst findITerm [string range $name [expr {$cut + 1}] end]]
  if {$term eq "NULL"} { error "study: pin $name not found" }
  dict set nets [[$term getNet] getName] [$term getNet]
  dict set pins $name 1
}
close $report
if {[dict size $pins] == 0} { error "study: no violating pins in $::env(SLEW_REPORT)" }
puts "study: [dict size $pins] violating pins on [dict size $nets] nets"
dict for {name net} $nets {
  set xs {}
  set ys {}
  foreach term [$net getITerms] {
    set box [[$term getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set low_x [tcl::mathfunc::min {*}$xs]
  set high_x [tcl::mathfunc::max {*}$xs]
  set low_y [tcl::mathfunc::min {*}$ys]
  set high_y [tcl::mathfunc::max {*}$ys]
  set perimeter [expr {($high_x - $low_x + $high_y - $low_y) / double($dbu)}]
  set length [wire_length $net]
  puts [format "study: net %s pins %d half-perimeter %.0f um wire %.0f um ratio %.2f middle %.0f %.0f um" $name \
    [llength [$net getITerms]] $perimeter $length [expr {$length / max($perimeter, 1.0)}] \
    [expr {($low_x + $high_x) / 2.0 / $dbu}] [expr {($low_y + $high_y) / 2.0 / $dbu}]]
}
