# Starting utilization check

# Target and tolerance in points
set target 46.0
set tolerance 0.5

# Print the verdict and exit
proc finish {passed detail} {
  puts "check_utilization: [expr {$passed ? {PASS} : {FAIL}}] $detail"
  exit [expr {$passed ? 0 : 1}]
}

# Read the floorplan
if {![info exists ::env(CHECK_DB)]} { finish 0 "CHECK_DB is not set" }
if {![file readable $::env(CHECK_DB)]} { finish 0 "no database $::env(CHECK_DB)" }
puts "check_utilization: reading $::env(CHECK_DB)"
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} { finish 0 "no block in $::env(CHECK_DB)" }
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
if {[$core dx] <= 0 || [$core dy] <= 0} { finish 0 "the database has no core area" }
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]

# Sum instances by kind
# A plain flop counts as its scan twin, because scan replacement comes after the floorplan and before placement.
set scan_pairs {dfxtp sdfxtp dfrtp sdfrtp dfstp sdfstp dfrtn sdfrtn}
set areas {macro 0.0 tap 0.0 cell 0.0}
set counts {macro 0 tap 0 cell 0}
set twins 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind tap
  } else {
    set kind cell
    foreach {plain scan} $scan_pairs {
      if {[regsub "__${plain}_" [$master getName] "__${scan}_" twin]} {
        set twin_master [[ord::get_db] findMaster $twin]
        if {$twin_master eq "NULL"} { finish 0 "no scan twin $twin for [$inst getName]" }
        set master $twin_master
        incr twins
      }
    }
  }
  dict set areas $kind [expr {[dict get $areas $kind] + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  dict incr counts $kind
}
dict for {kind count} $counts {
  if {$count == 0} { finish 0 "no instances of kind $kind" }
  puts [format "check_utilization: %-5s %6d instances %10.0f um2" $kind $count [dict get $areas $kind]]
}
puts "check_utilization: $twins plain flops counted as their scan twins"
puts [format "check_utilization: core %.2f x %.2f um, %.0f um2" [expr {[$core dx] / double($dbu)}] \
  [expr {[$core dy] / double($dbu)}] $core_area]

# Judge against the target
set total [tcl::mathop::+ {*}[dict values $areas]]
set utilization [expr {100 * $total / $core_area}]
set passed [expr {abs($utilization - $target) <= $tolerance}]
finish $passed [format "utilization %.2f%% (target %.0f%% within %.1f point)" $utilization $target $tolerance]
