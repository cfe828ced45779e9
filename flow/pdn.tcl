# Power grid
source flow/common.tcl
read_db $build/2_floorplan.odb
set block [ord::get_db_block]

# Connect supplies
add_global_connection -net $::env(POWER_NET) -pin_pattern {^VPWR$} -power
add_global_connection -net $::env(POWER_NET) -pin_pattern {^VPB$}
add_global_connection -net $::env(POWER_NET) -pin_pattern {^vccd1$}
add_global_connection -net $::env(GROUND_NET) -pin_pattern {^VGND$} -ground
add_global_connection -net $::env(GROUND_NET) -pin_pattern {^VNB$}
add_global_connection -net $::env(GROUND_NET) -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power $::env(POWER_NET) -ground $::env(GROUND_NET)

# Core grid
# The met5 straps run east to west and reach the die edge, where the supply is fed.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM grids
# The SRAM supply rings are on met4, so the met5 straps above them are joined by vias.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(SRAM_MACROS) -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# Keep the supply pins at the strap ends
# pdngen also makes a pin of each whole met5 strap, and sign-off would then feed every strap along its length. The
# chip reaches the block only at its west and east edges, so each strap keeps a pin of its own width at both ends.
set die [$block getDieArea]
set met5 [[ord::get_db_tech] findLayer met5]
foreach name [list $::env(POWER_NET) $::env(GROUND_NET)] {
  set term [$block findBTerm $name]
  foreach pin [$term getBPins] { odb::dbBPin_destroy $pin }
  set pin [odb::dbBPin_create $term]
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $met5} continue
      set width [expr {[$box yMax] - [$box yMin]}]
      odb::dbBox_create $pin $met5 [$die xMin] [$box yMin] [expr {[$die xMin] + $width}] [$box yMax]
      odb::dbBox_create $pin $met5 [expr {[$die xMax] - $width}] [$box yMin] [$die xMax] [$box yMax]
    }
  }
  $pin setPlacementStatus FIRM
}

# Check the strap ends
# Every met5 strap must span the die and carry exactly two pins, one on each edge and at most 4 um long.
set dbu [$block getDbUnitsPerMicron]
set longest [expr {4 * $dbu}]
set report [open $build/reports/pdn_pins.rpt w]
set faults 0
foreach name [list $::env(POWER_NET) $::env(GROUND_NET)] {
  set straps {}
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $met5} continue
      lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set shapes {}
  foreach pin [[$block findBTerm $name] getBPins] {
    foreach box [$pin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set matched 0
  foreach strap $straps {
    lassign $strap x0 y0 x1 y1
    set ends {}
    foreach shape $shapes {
      lassign $shape layer px0 py0 px1 py1
      if {$layer ne "met5" || $py0 >= $y1 || $py1 <= $y0 || $px0 >= $x1 || $px1 <= $x0} continue
      incr matched
      if {$px1 - $px0 > $longest} {
        lappend ends long
      } elseif {$px0 == [$die xMin]} {
        lappend ends west
      } elseif {$px1 == [$die xMax]} {
        lappend ends east
      } else {
        lappend ends inside
      }
    }
    if {$x0 != [$die xMin] || $x1 != [$die xMax] || [lsort $ends] ne {east west}} {
      puts $report [format "%s strap at y %.2f um, x %.2f to %.2f um, pins %s" $name [expr {double($y0) / $dbu}] \
        [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] [lsort $ends]]
      incr faults
    }
  }
  if {$matched != [llength $shapes]} {
    puts $report "$name [expr {[llength $shapes] - $matched}] pin shapes off the met5 straps"
    incr faults
  }
  if {[llength $straps] == 0} {
    puts $report "$name no met5 straps"
    incr faults
  }
  puts "pdn: $name [llength $straps] met5 straps, [llength $shapes] pin shapes"
}
close $report
if {$faults > 0} {
  puts [exec head -10 $build/reports/pdn_pins.rpt]
  error "pdn: $faults supply pin faults, see $build/reports/pdn_pins.rpt"
}
puts "pdn: every met5 strap fed at its west and east ends only"

# Check every supply pin
require_supplies
check_power_grid -net $::env(POWER_NET) -error_file $build/reports/pdn_power.rpt
check_power_grid -net $::env(GROUND_NET) -error_file $build/reports/pdn_ground.rpt

write_db $build/3_pdn.odb
report_stage 3_pdn
