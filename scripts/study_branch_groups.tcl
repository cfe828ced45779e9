# Branch grouping study
# Reads a tree-stage database and groups each branch's area buffers again, as the tree builder does, for several
# branch wire limits, printing the number of branch buffers and the longest branch wire for each.
# Usage: openroad -exit scripts/study_branch_groups.tcl with DB set to a 7_cts.odb
set source [open flow/cts.tcl]
set text [read $source]
close $source
foreach name {tree_length middle split_sinks} {
  if {![regexp "\nproc $name \\{.*?\n\\}\n" $text body]} { error "study: proc $name not found in flow/cts.tcl" }
  eval $body
}
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc center_of {box} { list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] }
set units {}
set anchors {}
foreach inst [$block getInsts] {
  if {![regexp {^(clock_\w+?)_branch_\d+$} [$inst getName] -> unit]} continue
  dict set anchors $unit [center_of [$inst getBBox]]
  foreach term [[[$inst findITerm X] getNet] getITerms] {
    if {[$term isInputSignal]} { dict lappend units $unit [list $term {*}[center_of [[$term getInst] getBBox]]] }
  }
}
if {[dict size $units] == 0} { error "study: no branch buffers found" }
set single 0
foreach inst [$block getInsts] {
  if {![regexp {^clock_\w+?_branch_\d+$} [$inst getName]]} continue
  if {[llength [[[$inst findITerm X] getNet] getITerms]] == 2} { incr single }
}
puts "study: [llength [lsearch -all -regexp [lmap i [$block getInsts] {$i getName}] {^clock_\w+?_branch_\d+$}]] branch buffers as built, $single with one load"
foreach limit {900 1500 2000 2500} {
  set total 0
  set longest 0
  set parts {}
  dict for {unit sinks} $units {
    set anchor [dict get $anchors $unit]
    set groups [split_sinks $sinks $::env(CTS_BRANCH_FANOUT) [expr {$limit * $dbu}] $anchor]
    incr total [llength $groups]
    lappend parts "$unit [llength $sinks]/[llength $groups]"
    foreach group $groups {
      set length [expr {[tree_length [concat [list $anchor] [lmap sink $group { lrange $sink 1 2 }]]] / double($dbu)}]
      set longest [expr {max($longest, $length)}]
    }
  }
  puts [format "study: limit %d um, %d branch buffers, longest branch wire %.0f um (%s)" $limit $total $longest \
    [join $parts {, }]]
}
