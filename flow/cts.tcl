# Clock tree and timing repair
source flow/common.tcl
source flow/channels.tcl
source flow/corners.tcl
read_db $build/6_placed.odb
read_corner_views {slow fast}
read_constraints func
set_wire_models
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports

# Timing before the tree
estimate_parasitics -placement
set before [corner_slacks]
puts "cts: before the tree"
foreach line [split $before \n] { puts "cts: $line" }

# Latency and skew of each clock at each corner
proc report_clock_sinks {label} {
  set lines {}
  foreach {corner clocks} [clock_sink_arrivals] {
    foreach {clock pins} $clocks {
      set times [dict values $pins]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      lappend lines [format "%s, %s %s latency %.3f to %.3f skew %.3f" $label $corner $clock \
        [sta::time_sta_ui $low] [sta::time_sta_ui $high] [sta::time_sta_ui [expr {$high - $low}]]]
    }
  }
  foreach line $lines { puts "cts: $line" }
  return [join $lines \n]
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
}

# Move a cell so that its center lies at x y; legalization follows after the tree
proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# Drive the loads, all on one net, through a new buffer at x y
proc insert_clock_buffer {loads master name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  # Give the net a name of its own, because Verilog refuses a net and a cell of one name.
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[lindex $loads 0] getNet]
  foreach term $loads {
    if {![$term isInputSignal]} continue
    $term disconnect
    $term connect $net
  }
  [$buffer findITerm X] connect $net
  place_at $buffer $x $y
  return $buffer
}

# Length of a minimum spanning tree over points {x y}, a close estimate of the routed clock net
proc tree_length {points} {
  set rest [lassign $points first]
  lassign $first x y
  set distances [lmap point $rest { expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)} }]
  set total 0
  while {[llength $rest] > 0} {
    set nearest 0
    set index 0
    foreach distance $distances {
      if {$distance < [lindex $distances $nearest]} { set nearest $index }
      incr index
    }
    set total [expr {$total + [lindex $distances $nearest]}]
    lassign [lindex $rest $nearest] x y
    set rest [lreplace $rest $nearest $nearest]
    set distances [lreplace $distances $nearest $nearest]
    set distances [lmap point $rest distance $distances {
      expr {min($distance, abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y))}
    }]
  }
  return $total
}

proc middle {sinks} {
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Split sinks {term x y} into groups of at most limit sinks and wire, halving along the longer side
# The wire is the spanning tree over the sinks and their driver, which stands at the anchor when one is given and
# at the middle of the group otherwise.
proc split_sinks {sinks limit wire {anchor {}}} {
  if {[llength $sinks] == 0} { return {} }
  if {[llength $sinks] <= $limit} {
    set driver [expr {$anchor eq {} ? [middle $sinks] : $anchor}]
    set points [concat [list $driver] [lmap sink $sinks { lrange $sink 1 2 }]]
    if {[llength $sinks] == 1 || [tree_length $points] <= $wire} {
      return [list $sinks]
    }
  }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set cut [expr {[llength $sinks] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $limit $wire $anchor] \
    [split_sinks [lrange $sorted $cut end] $limit $wire $anchor]]
}

# Clock input and location of a cell as a sink
proc sink_of {inst pin} {
  return [list [$inst findITerm $pin] {*}[center [$inst getBBox]]]
}

# Drive each group of sinks through a buffer at its middle, or at the anchor, and return the buffers as sinks
proc buffer_level {sinks master limit wire prefix {anchor {}}} {
  set buffers {}
  foreach group [split_sinks $sinks $limit $wire $anchor] {
    lassign [expr {$anchor eq {} ? [middle $group] : $anchor}] x y
    set buffer [insert_clock_buffer [lmap sink $group { lindex $sink 0 }] $master ${prefix}_[llength $buffers] $x $y]
    lappend buffers [sink_of $buffer A]
  }
  return $buffers
}

# Copy a gate or buffer for each group of its sinks {term x y}
# The copies share the cell's inputs, stand at the middle of their group or at the anchor, and are returned as sinks.
# With keep set, the cell itself takes no group and keeps its other loads.
proc split_cell {cell sinks limit wire keep {anchor {}}} {
  global copy_count
  set block [ord::get_db_block]
  set name [$cell getName]
  set copies {}
  foreach group [split_sinks $sinks $limit $wire $anchor] {
    if {!$keep && $copies eq ""} {
      set copy $cell
    } else {
      dict incr copy_count $name
      set copy [odb::dbInst_create $block [$cell getMaster] ${name}_part[dict get $copy_count $name]]
      set clock [odb::dbNet_create $block [$copy getName]_clock]
      $clock setSigType CLOCK
      foreach term [$cell getITerms] {
        set pin [[$term getMTerm] getName]
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
          [$copy findITerm $pin] connect [$term getNet]
        } elseif {[$term isOutputSignal]} {
          [$copy findITerm $pin] connect $clock
        }
      }
      foreach sink $group {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $clock
      }
    }
    place_at $copy {*}[expr {$anchor eq {} ? [middle $group] : $anchor}]
    lappend copies [sink_of $copy [clock_input $copy]]
  }
  return $copies
}

proc clock_input {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]
}

# Build one branch of the tree below a net
# Each leaf gate on the net is copied so that every copy drives one small group of nearby flops, and flops on the net
# itself get a leaf buffer per group. Area buffers drive the leaves, and buffers beside the net's driver at the
# anchor drive the area buffers, so every leaf lies three cells below the net. A gate behind a memory gate counts as
# a leaf, and copies of the memory gate, each loaded like a leaf, drive its copies in place of area buffers, so that
# its flops lie as deep as the others.
proc build_branch {driver prefix anchor} {
  global env gate_pattern memory_gates dbu
  set net [[output_term $driver] getNet]
  set limit $env(CTS_LEAF_FANOUT)
  set wire [expr {round($env(CTS_LEAF_WIRE_UM) * $dbu)}]
  set flops {}
  set gates {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {[string match $gate_pattern [[$inst getMaster] getName]]} {
      lappend gates $inst
    } else {
      lappend flops [list $term {*}[center [$term getBBox]]]
    }
  }

  # Split the leaf gates
  # A memory gate keeps only its SRAM clock pin and stays beside it.
  set leaves {}
  set regions {}
  set copies 0
  foreach gate $gates {
    set sinks {}
    set inner_gates {}
    foreach term [[[$gate findITerm GCLK] getNet] getITerms] {
      if {![$term isInputSignal] || [[[$term getInst] getMaster] isBlock]} continue
      if {[string match $gate_pattern [[[$term getInst] getMaster] getName]]} {
        lappend inner_gates [$term getInst]
      } else {
        lappend sinks [list $term {*}[center [$term getBBox]]]
      }
    }
    set memory [dict exists $memory_gates $gate]
    if {$memory} { lappend leaves [sink_of $gate CLK] }
    set parts [split_cell $gate $sinks $limit $wire $memory]
    lappend leaves {*}$parts
    incr copies [llength $parts]
    set inner {}
    foreach inner_gate $inner_gates {
      set sinks {}
      foreach term [[[$inner_gate findITerm GCLK] getNet] getITerms] {
        if {[$term isInputSignal]} { lappend sinks [list $term {*}[center [$term getBBox]]] }
      }
      lappend inner {*}[split_cell $inner_gate $sinks $limit $wire 0]
    }
    set parts [split_cell $gate $inner $limit $wire 1]
    lappend regions {*}$parts
    incr copies [expr {[llength $inner] + [llength $parts]}]
  }

  # Buffer the free flops
  set index 0
  foreach group [split_sinks $flops $limit $wire] {
    set buffer [insert_clock_buffer [lmap sink $group { lindex $sink 0 }] $env(CTS_LEAF_BUFFER) ${prefix}_leaf_$index \
      {*}[middle $group]]
    lappend leaves [sink_of $buffer A]
    incr index
  }

  # Area and branch buffers
  # Copies of a memory gate stand at area depth beside the area buffers, so that their flops lie as deep as the others.
  set areas [buffer_level $leaves $env(CTS_BUFFER) $env(CTS_AREA_FANOUT) \
    [expr {round($env(CTS_AREA_WIRE_UM) * $dbu)}] ${prefix}_area]
  lappend areas {*}$regions
  set branch_wire [expr {round($env(CTS_BRANCH_WIRE_UM) * $dbu)}]
  set branches [buffer_level $areas $env(CTS_BUFFER) $env(CTS_BRANCH_FANOUT) $branch_wire ${prefix}_branch $anchor]
  set drivers [split_cell $driver $branches $env(CTS_DRIVER_FANOUT) $branch_wire 0 [center [$driver getBBox]]]
  puts [format "cts: %s %d leaves (%d gate copies, %d leaf buffers), %d area and memory gate copies, %d branch, %d driver cells" \
    $prefix [llength $leaves] $copies $index [llength $areas] [llength $branches] [llength $drivers]]
}

# Sort the clock gates by role
# Unit gates are the wrappers' cells named in the plan, memory gates drive an SRAM clock pin, and the rest were
# inserted by synthesis for register enables.
set gate_pattern sky130_fd_sc_hd__sdlclkp_*
set macros {}
set memory_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set driver ""
  foreach term [[[$inst findITerm clk0] getNet] getITerms] {
    if {[$term isOutputSignal]} { set driver [$term getInst] }
  }
  if {$driver eq "" || ![string match $gate_pattern [[$driver getMaster] getName]]} {
    error "cts: [$inst getName]/clk0 is not driven by a clock gate"
  }
  dict set memory_gates $driver $inst
}
set unit_gates {}
foreach inst [$block getInsts] {
  if {[regexp {^u_gate_clk_\w+\.u_cell$} [$inst getName]]} { lappend unit_gates $inst }
}
set unit_gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $unit_gates]
puts "cts: [llength $unit_gates] unit gates, [dict size $memory_gates] memory gates"
if {[llength $unit_gates] == 0} { error "cts: unit gates not found" }

# Find the middle of the band
# The port lies in a south channel, and its root buffer drives the trunk to the middle of the band, where the unit
# gates stand, so that every branch starts at the same point.
set halo [expr {round($::env(HALO_UM) * $dbu)}]
set core [$block getCoreArea]
set root_port [$block findBTerm core_clk]
lassign [center [$root_port getBBox]] root_x root_y
set band_low [$core yMin]
set band_high [$core yMax]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box yMin] == [$core yMin]} { set band_low [expr {max($band_low, [$box yMax] + $halo)}] }
  if {[$box yMax] == [$core yMax]} { set band_high [expr {min($band_high, [$box yMin] - $halo)}] }
}
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set mouth_y [expr {($band_low + $band_high) / 2}]

# Place the unit gates in a row at the middle of the band
# The branch drivers stand apart along the row, so that the branch nets of the trunk rule do not all leave one spot
# in the densest part of the band.
set row_height [[[lindex $unit_gates 0] getMaster] getHeight]
set pitch [expr {round($::env(CTS_HUB_PITCH_UM) * $dbu)}]
set first_x [expr {$middle_x - ([llength $unit_gates] + 1) / 2.0 * $pitch}]
set gate_y $mouth_y
set index 0
foreach gate $unit_gates {
  place_at $gate [expr {$first_x + $index * $pitch}] $gate_y
  incr index
}

# Place each memory gate beside its SRAM clock pin, outside the halo
dict for {gate macro} $memory_gates {
  set box [$macro getBBox]
  lassign [center [[$macro findITerm clk0] getBBox]] x y
  set master [$gate getMaster]
  set gap [expr {$halo + max([$master getWidth], [$master getHeight]) / 2 + $row_height}]
  set faces [list [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east \
    [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north]
  switch [lindex [lsort -integer -stride 2 -index 0 $faces] 1] {
    west { set x [expr {[$box xMin] - $gap}] }
    east { set x [expr {[$box xMax] + $gap}] }
    south { set y [expr {[$box yMin] - $gap}] }
    north { set y [expr {[$box yMax] + $gap}] }
  }
  place_at $gate $x $y
}

# Split the root net into the unit gates and two stage buffers
# The memory gates and the free logic each get a buffer beside the unit gates, in place of a gate, so that all
# branches start at the same depth.
set root_net [$root_port getNet]
set memory_clocks [lmap gate [dict keys $memory_gates] { $gate findITerm CLK }]
set unit_clocks [lmap gate $unit_gates { $gate findITerm CLK }]
set free_loads {}
foreach term [$root_net getITerms] {
  if {[$term isInputSignal] && $term ni $unit_clocks && $term ni $memory_clocks} { lappend free_loads $term }
}
set stage_x [expr {$first_x + [llength $unit_gates] * $pitch}]
set memory_stage [insert_clock_buffer $memory_clocks $::env(CTS_STAGE_BUFFER) clock_memory $stage_x $gate_y]
set free_stage [insert_clock_buffer $free_loads $::env(CTS_STAGE_BUFFER) clock_free [expr {$stage_x + $pitch}] $gate_y]

# Build the branches
# Branch buffers stand just above their driver.
foreach driver [concat $unit_gates [list $memory_stage $free_stage]] {
  lassign [center [$driver getBBox]] x y
  set name [regsub {^u_gate_clk_(\w+)\.u_cell$} [$driver getName] {clock_\1}]
  build_branch $driver $name [list $x [expr {$y + 2 * $row_height}]]
}

# Drive the trunk from buffers beside the port
# The unit gate and stage buffer copies are shared out from west to east among several root buffers, each with a
# trunk of its own, because one clkbuf_16 on the whole trunk and all copies gave 0.75 ns of slew at the slow corner.
# The buffers join the channel's fence, so that legalization keeps them at the pin.
set root_loads [lsort -integer -index 1 [lmap term [$root_net getITerms] {
  list $term [lindex [center [[$term getInst] getBBox]] 0]
}]]
set root_count $::env(CTS_ROOT_COUNT)
set root_width [[[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)] getWidth]
set root_buffers {}
for {set index 0} {$index < $root_count} {incr index} {
  set group [lrange $root_loads [expr {$index * [llength $root_loads] / $root_count}] \
    [expr {($index + 1) * [llength $root_loads] / $root_count - 1}]]
  set x [expr {$root_x + round(($index - ($root_count - 1) / 2.0) * 2 * $root_width)}]
  lappend root_buffers [insert_clock_buffer [lmap load $group { lindex $load 0 }] $::env(CTS_ROOT_BUFFER) \
    clock_root_$index $x [expr {max($root_y, [$core yMin]) + 2 * $row_height}]]
}
foreach root_buffer $root_buffers {
  lassign [center [$root_buffer getBBox]] x y
  set fenced 0
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x > [$box xMin] && $x < [$box xMax] && [$box yMin] == [$core yMin]} {
        [lindex [$region getGroups] 0] addInst $root_buffer
        incr fenced
      }
    }
  }
  if {$fenced != 1} { error "cts: [$root_buffer getName] lies in $fenced channel fences" }
}

# Build the host clock tree from a buffer beside its port
set host_port [$block findBTerm host_clk]
lassign [center [$host_port getBBox]] host_x host_y
set host_x [expr {min(max($host_x, [$core xMin] + 8 * $row_height), [$core xMax] - 8 * $row_height)}]
set host_y [expr {min(max($host_y, [$core yMin] + $row_height), [$core yMax] - $row_height)}]
set host_buffer [insert_clock_buffer [[$host_port getNet] getITerms] $::env(CTS_ROOT_BUFFER) clock_host_root \
  $host_x $host_y]
build_branch $host_buffer clock_host [list $host_x [expr {$host_y - 2 * $row_height}]]

# Legalize the tree
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
clear_channels
detailed_placement
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CLOCK_LAYERS)

# Time the built tree
# The port budgets move to the mean register arrival once the tree exists, so the constraints are read again.
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach line [split [corner_slacks] \n] { puts "cts: after the tree, $line" }
report_clock_sinks "after the tree"

# Walk the clock tree below a net
# Fills tree_depth (cell to its depth) and tree_sinks (cell to the clock pins it reaches), and returns the clock pins
# reached from the net.
proc walk_clock_tree {net depth} {
  global tree_depth tree_sinks
  set reached {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    set cell [sta::find_liberty_cell $master]
    set tree_cell [expr {[string match sky130_fd_sc_hd__sdlclkp_* $master] || \
      ($cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter]))}]
    if {!$tree_cell} {
      lappend reached [string map {\\ {}} [$inst getName]]/[[$term getMTerm] getName]
      continue
    }
    set output ""
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set output [$other getNet] }
    }
    dict set tree_depth $inst $depth
    set below [expr {$output eq "" ? {} : [walk_clock_tree $output [expr {$depth + 1}]]}]
    dict set tree_sinks $inst $below
    lappend reached {*}$below
  }
  return $reached
}

# Latency of each branch below the root buffer at one corner
# Copies of a unit gate or stage buffer count as one branch.
proc report_branches {corner} {
  global tree_depth tree_sinks
  set tree_depth {}
  set tree_sinks {}
  set block [ord::get_db_block]
  walk_clock_tree [[$block findBTerm core_clk] getNet] 1
  set arrivals [dict get [clock_sink_arrivals] $corner core_clk]
  set branches {}
  dict for {inst depth} $tree_depth {
    if {$depth != 2} continue
    set name [regsub {_part\d+$} [$inst getName] {}]
    dict lappend branches $name {*}[lmap pin [dict get $tree_sinks $inst] { dict get $arrivals $pin }]
  }
  set lines {}
  dict for {name times} $branches {
    lappend lines [format "branch %s at %s, %d sinks, latency %.3f to %.3f" $name $corner [llength $times] \
      [sta::time_sta_ui [tcl::mathfunc::min {*}$times]] [sta::time_sta_ui [tcl::mathfunc::max {*}$times]]]
  }
  foreach line $lines { puts "cts: $line" }
  return [join $lines \n]
}

# Trim the branches
# Working from the root down, each tree cell whose latest sink arrives early at the corner is given the cell of its
# kind, a weaker drive or a clock delay cell, whose extra delay best fills the gap up to the margin below the latest
# sink. The margin is left because paths through trimmed cells grew by up to 0.18 ns from placement to the routed
# parasitics, while untrimmed paths grew by at most 0.04 ns.
# Depth and wiring stay as built, and a swap that would slow the cell's output edge beyond the slew limit is refused.
# A second pass takes up what the first left, where a swap above changed the edges below. The choices are listed
# from fast to slow, so the search ends at the first that passes the target.
proc trim_clock_tree {port clock corner} {
  global env tree_depth tree_sinks
  set block [ord::get_db_block]
  set tree_depth {}
  set tree_sinks {}
  walk_clock_tree [[$block findBTerm $port] getNet] 1
  set tolerance [expr {$env(CTS_TRIM_TOLERANCE_NS) * 1e-9}]
  set margin [expr {$env(CTS_TRIM_MARGIN_NS) * 1e-9}]
  set swaps 0
  set deepest [tcl::mathfunc::max {*}[dict values $tree_depth]]
  set levels {}
  for {set pass 0} {$pass < $env(CTS_TRIM_PASSES)} {incr pass} {
    for {set level 2} {$level <= $deepest} {incr level} { lappend levels $level }
  }
  foreach level $levels {
    set arrivals [dict get [clock_sink_arrivals] $corner $clock]
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    dict for {inst depth} $tree_depth {
      if {$depth != $level} continue
      set times [lmap pin [dict get $tree_sinks $inst] { dict get $arrivals $pin }]
      if {$times eq ""} continue
      set gap [expr {$latest - $margin - [tcl::mathfunc::max {*}$times]}]
      if {$gap < $tolerance} continue
      set master [[$inst getMaster] getName]
      set choices [expr {[string match *sdlclkp* $master] ? $env(CTS_TRIM_GATES) : $env(CTS_TRIM_BUFFERS)}]
      if {$master ni $choices} continue
      set leaf [expr {[llength [dict get $tree_sinks $inst]] > 0 && [tree_leaf $inst]}]
      set limit [expr {($leaf ? $env(CTS_LEAF_SLEW_NS) : $env(CTS_TRUNK_SLEW_NS)) * 1e-9}]
      set output [output_pin $inst]
      set probes [probe_pins $inst]
      set base [latest_arrival $probes]
      set best $master
      set best_added 0.0
      foreach choice $choices {
        if {$choice eq $master} continue
        swap_cell $inst $choice
        set added [expr {[latest_arrival $probes] - $base}]
        if {$added > $gap} break
        set slew [slowest_slew [expr {$leaf ? $probes : [list $output]}]]
        if {$added > $best_added && $added <= $gap && $slew <= $limit} {
          set best $choice
          set best_added $added
        }
      }
      swap_cell $inst $best
      if {$best ne $master} { incr swaps }
    }
  }
  return $swaps
}

# Swap a tree cell and estimate its nets again, because a swap drops their parasitics
proc swap_cell {inst master} {
  $inst swapMaster [[ord::get_db] findMaster $master]
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL" && [[$term getMTerm] getName] in {A X CLK GCLK}} {
      est::estimate_parasitic_net [get_nets [string map {\\ {}} [[$term getNet] getName]]]
    }
  }
}

# Pins that show a swap's effect: the outputs of the cells that the cell drives, or its sinks at a leaf
proc probe_pins {inst} {
  global tree_depth
  set pins {}
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
    foreach load [[$term getNet] getITerms] {
      if {![$load isInputSignal]} continue
      if {[dict exists $tree_depth [$load getInst]]} {
        lappend pins [output_pin [$load getInst]]
      } else {
        lappend pins [get_pins [string map {\\ {}} [[$load getInst] getName]]/[[$load getMTerm] getName]]
      }
    }
  }
  return $pins
}

proc slowest_slew {pins} {
  set slowest 0.0
  foreach pin $pins {
    set slowest [expr {max($slowest, [[lindex [$pin vertices] 0] slew rise max])}]
  }
  return $slowest
}

proc latest_arrival {pins} {
  set latest 0.0
  foreach pin $pins {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return [expr {$latest * 1e-9}]
}

proc output_pin {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      return [get_pins [string map {\\ {}} [$inst getName]]/[[$term getMTerm] getName]]
    }
  }
}

# A leaf drives register or SRAM clock pins only
proc tree_leaf {inst} {
  global tree_depth
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
    foreach load [[$term getNet] getITerms] {
      if {[$load isInputSignal] && [dict exists $tree_depth [$load getInst]]} { return 0 }
    }
  }
  return 1
}

report_branches slow
set swaps [trim_clock_tree core_clk core_clk slow]
puts "cts: $swaps tree cells trimmed"
estimate_parasitics -placement
report_clock_sinks "after trimming"
report_branches slow

# Repair slew and capacitance
# Clones add loads to the enable and scan enable nets. The test pins are freed as in placement repair, because
# repair leaves nets under case analysis alone.
set test_pins [get_ports {scan_mode scan_en}]
unset_case_analysis $test_pins
set_input_delay -clock core_clk 0.0 $test_pins
repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(CAP_MARGIN_PCT)
set_case_analysis 0 $test_pins

# Repair setup, then hold at both corners
# Setup repair runs again while slack stays below the reserve, up to three rounds, because a later round finds moves
# that the first passed over. The reserve covers what hold buffers and legalization take back afterwards. The session
# carries the slow corner's derates at the fast corner too, which is conservative for hold there.
estimate_parasitics -placement
set reserve [expr {$::env(SETUP_MARGIN_NS) + $::env(CTS_SETUP_RESERVE_NS)}]
for {set round 0} {$round < 3 && [sta::worst_slack_cmd max] < $reserve * 1e-9} {incr round} {
  repair_timing -setup -setup_margin $reserve -repair_tns $::env(REPAIR_TNS_PCT) -max_passes $::env(REPAIR_MAX_PASSES)
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS)
clear_channels
detailed_placement
estimate_parasitics -placement
foreach line [split [corner_slacks] \n] { puts "cts: after repair, func $line" }

# Repair hold in shift mode
read_constraints shift
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach line [split [corner_slacks] \n] { puts "cts: shift $line" }
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_NS)
clear_channels
detailed_placement
estimate_parasitics -placement
set shift [corner_slacks]
foreach line [split $shift \n] { puts "cts: after repair, shift $line" }

# Apply the trunk rule
# Trunk nets run from the port to the last buffer before the flops and drive no register or SRAM clock pin. They get
# double width and spacing on met3 and met4, and leaf nets keep the default rule.
create_ndr -name clock_trunk -width {li1:met2 *1 met3:met4 *2 met5 *1} -spacing {li1:met2 *1 met3:met4 *2 met5 *1}
set tree_depth {}
foreach port {core_clk host_clk} {
  set tree_sinks {}
  walk_clock_tree [[$block findBTerm $port] getNet] 1
}
set trunk_nets [list [[$block findBTerm core_clk] getNet] [[$block findBTerm host_clk] getNet]]
dict for {inst depth} $tree_depth {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { set net [$term getNet] }
  }
  set trunk 1
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && ![dict exists $tree_depth [$term getInst]]} { set trunk 0 }
  }
  if {$trunk} { lappend trunk_nets $net }
}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "cts: [llength $trunk_nets] trunk nets of [expr {[dict size $tree_depth] + 2}] clock nets take the trunk rule"

# Check and write
check_placement -verbose
global_connect
require_supplies
write_db $build/7_cts.odb
report_stage 7_cts

# Final timing in functional mode
read_constraints func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set handle [open $reports/7_cts.timing.txt w]
puts $handle "before the tree, func\n$before"
puts $handle "after repair, func\n[corner_slacks]"
puts $handle "after repair, shift\n$shift"
puts $handle [report_clock_sinks final]
puts $handle [report_branches slow]
puts $handle [report_branches fast]

# Find the slowest clock-pin edge over both corners
set slowest 0.0
set slowest_pin ""
foreach pin [all_registers -clock_pins] {
  if {[sta::pin_sim_logic_value $pin] in {0 1}} continue
  set slew [[lindex [$pin vertices] 0] slew rise max]
  if {$slew > $slowest} {
    set slowest $slew
    set slowest_pin [sta::get_full_name $pin]
  }
}
puts $handle [format "clock pin slew %.3f at %s" [sta::time_sta_ui $slowest] $slowest_pin]
puts [format "cts: clock pin slew %.3f ns at %s" [sta::time_sta_ui $slowest] $slowest_pin]

# Count the tree cells
set counts {}
dict for {inst depth} $tree_depth { dict incr counts [[$inst getMaster] getName] }
dict for {master count} $counts { puts $handle "clock tree $master $count" }
set hold_buffers [llength [lsearch -all [lmap inst [$block getInsts] { $inst getName }] hold*]]
puts $handle "hold buffers $hold_buffers"
close $handle
puts "cts: [dict size $tree_depth] clock tree cells, $hold_buffers hold buffers"
