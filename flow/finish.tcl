# Fill and final database
source flow/common.tcl
read_db $build/10_clock_trim.odb
set block [ord::get_db_block]

# Remove the channel fences
# The fences only steer placement and repair. Their north and south edges end inside a row, so a diode that the
# ECO's antenna repair placed in such a row overlaps a fence by a fraction of the row (ANTENNA_1880 in run K) and
# fails the region check, although it stands legally on its row.
set fence_count 0
foreach region [$block getRegions] {
  if {![string match channel_* [$region getName]]} continue
  foreach group [$region getGroups] { odb::dbGroup_destroy $group }
  odb::dbRegion_destroy $region
  incr fence_count
}
puts "finish: $fence_count channel fences removed"

# Count decap from earlier stages
set decap_count 0
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__decap_* [[$inst getMaster] getName]]} { incr decap_count }
}
puts "finish: $decap_count decap cells placed before fill"

# Fill the rows
# Decap is added here only when no earlier stage placed any. Decap next to routed wires can break li1 spacing to the
# router's pin access, so the routing check must be rerun on the result.
set fill_masters $::env(FILL_CELLS)
if {$decap_count == 0} { set fill_masters [concat $::env(DECAP_CELLS) $fill_masters] }
filler_placement $fill_masters

# Count what went in
set fill_count {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $fill_masters} { dict incr fill_count $master }
}
dict for {master count} $fill_count { puts "finish: $count $master" }

# Check that the rows are full
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set free {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict incr free [$box yMin] [expr {[$box xMax] - [$box xMin]}]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict incr free $y [expr {[$box xMin] - [$box xMax]}]
  }
}
set gaps [dict filter $free script {y width} { expr {$width != 0} }]
if {[dict size $gaps] > 0} {
  error "finish: [dict size $gaps] rows not full, first at y (dbu) and free width [lrange $gaps 0 5]"
}
puts "finish: all [dict size $free] rows full"

# Connect and check
global_connect
require_supplies
check_placement -verbose

write_db $build/11_final.odb
write_def $build/11_final.def
report_stage 11_final
