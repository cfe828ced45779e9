# Decap gives way to the cells that an ECO round changed
# The global route stage fills the free sites at the supply drop hot spots with decap (flow/global_route.tcl), and a
# round legalizes its changed cells with every unchanged cell locked, decap included. A cell that the repair upsized
# or added there therefore finds no free site near its place, and the legalizer moves it to the nearest gap. On run
# Y's final database the row of the worst path's maj3_1 (_101115_) had 2.4 um free within 30 um on either side, and
# the rows above and below it 3.2 and 1.8 um; the rest of those rows was logic and decap.
#
# Before a round legalizes, each decap cell under a changed cell is removed. Where the changed cell still overlaps
# another cell, the decap cells in its row that stand less than its own width from it are removed too, so that it
# can shift a little; with none there, the nearest decap cell in its row within ECO_FIX_DECAP_UM that is at least as
# wide as the changed cell is removed, so that the legalizer has a gap there. Decap joins no signal net, so nothing is rerouted for
# it, and the finishing stage fills the freed sites. The capacitance removed is counted with the gate-area values
# that the global route stage inserts decap by.
set decap_pf {
  sky130_fd_sc_hd__decap_12 0.056 sky130_fd_sc_hd__decap_8 0.034 sky130_fd_sc_hd__decap_6 0.023
  sky130_fd_sc_hd__decap_4 0.012 sky130_fd_sc_hd__decap_3 0.007
}

proc clear_decap_room {cells_before} {
  global decap_pf
  if {![info exists ::env(ECO_FIX_DECAP_UM)]} { error "decap_room: ECO_FIX_DECAP_UM is not set" }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($::env(ECO_FIX_DECAP_UM) * $dbu)}]

  # Cells by row, and the changed cells
  set rows {}
  set changed {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] $inst
    set name [$inst getName]
    set now [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} { lappend changed $inst }
  }

  set removed {}
  set removed_pf 0.0
  set overlapping 0
  foreach inst $changed {
    set box [$inst getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    if {![dict exists $rows [$box yMin]]} continue
    set row [dict get $rows [$box yMin]]

    # Decap under the changed cell, whether another cell still overlaps it, the decap within one cell width of it,
    # and the decap in reach that is at least as wide as it
    set width [expr {$x1 - $x0}]
    set others 0
    set beside {}
    set candidates {}
    foreach other $row {
      if {$other eq $inst} continue
      set name [$other getName]
      if {[dict exists $removed $name]} continue
      set master [[$other getMaster] getName]
      set other_box [$other getBBox]
      set a [$other_box xMin]
      set b [$other_box xMax]
      set decap [dict exists $decap_pf $master]
      if {$b > $x0 && $a < $x1} {
        if {$decap} {
          dict set removed $name $master
        } else {
          incr others
        }
      } elseif {$decap} {
        set distance [expr {$a >= $x1 ? $a - $x1 : $x0 - $b}]
        if {$distance < $width} { lappend beside $name $master }
        if {$distance <= $reach && $b - $a >= $width} { lappend candidates [list $distance $name $master] }
      }
    }
    if {$others == 0} continue
    incr overlapping
    if {[llength $beside] > 0} {
      dict for {name master} $beside { dict set removed $name $master }
    } elseif {[llength $candidates] > 0} {
      lassign [lindex [lsort -integer -index 0 $candidates] 0] distance name master
      dict set removed $name $master
    }
  }

  dict for {name master} $removed {
    odb::dbInst_destroy [$block findInst $name]
    set removed_pf [expr {$removed_pf + [dict get $decap_pf $master]}]
  }
  puts [format "decap_room: %d changed cells, %d of them overlapping other cells, %d decap cells removed (%.3f pF)" \
    [llength $changed] $overlapping [dict size $removed] $removed_pf]
  return [dict size $removed]
}
