source [file join [file dirname [info script]] names.tcl]

# CLOCK WIRES
# The trunk runs on M5 and M6, and the platform's clock estimate (51 ohm/um) is far above M5's 19.
set_wire_rc -clock -layer M5

# CLOCK ROOT
# The constraints drive every input, clk too, with BUFx2_ASAP7_75t_R. Left to drive the wire to
# the first tree buffer in the middle of the core, it took 90 ps at SS, so a strong SLVT buffer
# right inside the pin takes over all loads of the port.
set block [ord::get_db_block]
set core [$block getCoreArea]
set port_net [[$block findBTerm clk] getNet]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set root [knot_create_inst $root_master clock_root_buffer]
set root_net [knot_create_net clock_root]
$root_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $root_net
$root setLocation [expr {[$port_box xMin] - [$root_master getWidth] / 2}] [expr {[$core yMax] - [$root_master getHeight]}]
$root setPlacementStatus PLACED

# CLOCK GATES
# Every unit gate drives a branch of several hundred registers from a trunk tap. The wrapper's
# ICGx2_ASAP7_75t_R would miss the clock slew limit there, so each becomes the SLVT ICGx4 of the
# same pins before the tree is built. Timing repair never makes this swap, because ICG* is in
# DONT_USE_CELLS and the resizer leaves clock-network cells alone.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
utl::info FLW 940 "$gates clock gates swapped to ICGx4_ASAP7_75t_SL"

# SRAM CLOCK PINS
# The tree builder would put the macros on a macro tree of their own, clocked well before their
# registers. Their clock pins come off the tree here, and clocked.tcl hangs each one on its branch
# again. The branch's net is kept on the macro as a property for that step.
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm clk]
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 941 "macro [$inst getName] has no clock"
  }
  odb::dbStringProperty_create $inst knot_clock_net [$net getName]
  $clock_pin disconnect
  incr macros
}
utl::info FLW 942 "$macros macro clock pins taken off the tree"

# CLOCK TREE OF CLK
# The stock tree builder clustered registers across macros, put the unit gates together in the
# middle of the core and padded every branch to the deepest one, so clk reached its sinks at 345 to
# 463 ps at SS before repair. The tree is built here instead. A path runs from the root through
# the centre and a side buffer to the gate of its branch, then through a branch buffer, a tap for
# part of a lane and a leaf for a cluster of registers. clocked.tcl then pads the early branches
# and taps. Every buffer and gate of the tree is SLVT, because the trunk and gates in LVT took
# 214 ps of a 379 ps insertion at SS.
global macro_boxes clearance lanes macro_bottom macro_top west_x centre_x east_x leaf_master leaf_sinks leaf_span leaves
set trunk_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set trunk_loads 3
set fanout_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set branch_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set tap_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set leaf_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set leaf_sinks 24
set leaf_span 30000                ;# largest side of a leaf's cluster, in database units
set tap_sinks 200
set tap_least 48                   ;# registers of a branch in a lane for a tap of their own
set tap_reach 50000                ;# farthest tap that serves another lane's few registers
set tap_span 40000                 ;# largest side of a tap's region, in database units
set branch_taps 6
set branch_span 80000              ;# largest side of a branch buffer's region, in database units
set clearance 2000                 ;# between a moved cell and a macro

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_point {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
}

# Items {x y ...} split into count groups of equal size, each cut across the longer side.
proc split_items {items count} {
  if {$count <= 1 || [llength $items] <= 1} { return [list $items] }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $items]
  set first [expr {$count / 2}]
  set cut [expr {round([llength $sorted] * double($first) / $count)}]
  return [concat [split_items [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [split_items [lrange $sorted $cut end] [expr {$count - $first}]]]
}

# Tiles of the given side that the bounding box of the items spans.
proc tiles {items span} {
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set across [expr {int(ceil(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($span)))}]
  set along [expr {int(ceil(([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($span)))}]
  return [expr {max(1, $across) * max(1, $along)}]
}

# A point on a macro moves to the nearer side of its column, so that the cell is legalized beside
# its loads and not across the macro.
proc clear_of_macros {x y} {
  global macro_boxes clearance
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 - $clearance || $x >= $x1 + $clearance || $y <= $y0 || $y >= $y1} continue
    set x [expr {$x - $x0 < $x1 - $x ? $x0 - $clearance : $x1 + $clearance}]
  }
  return [list $x $y]
}

proc new_buffer {master name point input_net} {
  set inst [knot_create_inst $master $name]
  set net [knot_create_net ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  lassign $point x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc output_net {inst} {
  return [[$inst findITerm Y] getNet]
}

# LANES
# Macro columns split the core into lanes: the west and east strips, the pin channels and the
# middle. The north and south strips run above and below the columns.
set macro_boxes {}
set columns {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lappend columns [list [$box xMin] [$box xMax]]
}
set macro_bottom [tcl::mathfunc::min {*}[lmap box $macro_boxes { lindex $box 1 }]]
set macro_top [tcl::mathfunc::max {*}[lmap box $macro_boxes { lindex $box 3 }]]
set lanes {}
set edge [$core xMin]
foreach column [lsort -integer -index 0 $columns] {
  lassign $column left right
  if {$left > $edge} { lappend lanes [list $edge $left] }
  set edge [expr {max($edge, $right)}]
}
lappend lanes [list $edge [$core xMax]]

proc lane_of {x y} {
  global lanes macro_bottom macro_top
  set last [expr {[llength $lanes] - 1}]
  for {set index 0} {$index <= $last} {incr index} {
    lassign [lindex $lanes $index] left right
    if {$x >= $left && $x < $right && ($index == 0 || $index == $last || ($y >= $macro_bottom && $y < $macro_top))} {
      return lane_$index
    }
  }
  return [expr {$y >= $macro_top ? "north" : "south"}]
}

# TRUNK
# A centre buffer in the middle lane below the clock pin at mid height drives a middle buffer
# beside it, and a west and an east buffer in the lanes nearest halfway to the core edges.
set middle_left 0
set middle_right 0
foreach lane [lrange $lanes 1 end-1] {
  lassign $lane left right
  if {$right - $left > $middle_right - $middle_left} {
    set middle_left $left
    set middle_right $right
  }
}
set centre_x [expr {min(max([$port_box xMin], $middle_left + $clearance), $middle_right - $clearance)}]
set centre_y [expr {($macro_bottom + $macro_top) / 2}]
proc nearest_lane {x} {
  global lanes
  set best ""
  foreach lane [lrange $lanes 1 end-1] {
    set middle [expr {([lindex $lane 0] + [lindex $lane 1]) / 2}]
    if {$best eq "" || abs($middle - $x) < abs($best - $x)} { set best $middle }
  }
  return $best
}
set west_x [nearest_lane [expr {([$core xMin] + $centre_x) / 2}]]
set east_x [nearest_lane [expr {($centre_x + [$core xMax]) / 2}]]
proc trunk_side {x} {
  global west_x centre_x east_x
  if {$x < ($west_x + $centre_x) / 2} { return west }
  if {$x > ($centre_x + $east_x) / 2} { return east }
  return centre
}

# BRANCHES
# Each unit gate is a branch, and the ungated registers form one branch for each side of the
# trunk.
set branches {}
set ungated {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set sinks [lmap load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$load isOutputSignal]} continue
      set load
    }]
    lappend branches [list $inst $sinks]
  } else {
    dict lappend ungated [trunk_side [lindex [centre_of $inst] 0]] $iterm
  }
}
dict for {side sinks} $ungated {
  lappend branches [list $side $sinks]
}


# TAPS AND LEAVES
# A lane holding only a few registers of a branch gets leaves but no tap of its own, and its
# leaves hang on the nearest tap of that branch if one is near. The gate drives a few branch buffers, each
# for the taps of one region, so that no net below it spans the core.
proc make_leaves {items feed} {
  global leaf_master leaf_sinks leaf_span leaves
  set points {}
  foreach cluster [split_items $items [expr {max(int(ceil([llength $items] / double($leaf_sinks))), [tiles $items $leaf_span])}]] {
    set point [mean_point $cluster]
    set leaf [new_buffer $leaf_master clock_leaf_$leaves $point $feed]
    foreach item $cluster { [lindex $item 2] connect [output_net $leaf] }
    lappend points $point
    incr leaves
  }
  return $points
}

set taps 0
set leaves 0
set heads {}
foreach branch $branches {
  lassign $branch gate sinks
  if {$gate in {west centre east}} {
    set label ungated_$gate
    set gate ""
    set feed $root_net
  } else {
    set feed [[$gate findITerm GCLK] getNet]
    set label [regsub {_clock$} [$feed getName] ""]
  }
  foreach iterm $sinks { $iterm disconnect }

  set by_lane {}
  foreach iterm $sinks {
    lassign [centre_of [$iterm getInst]] x y
    dict lappend by_lane [lane_of $x $y] [list $x $y $iterm]
  }
  set lane_groups [lsort -command {apply {{a b} { expr {[llength $b] - [llength $a]} }}} [dict values $by_lane]]
  set tap_items {}
  foreach items $lane_groups {
    set nearest ""
    set nearest_distance 1e12
    lassign [mean_point $items] x y
    foreach tap_item $tap_items {
      lassign $tap_item tap_x tap_y tap
      set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
      if {$distance < $nearest_distance} {
        set nearest $tap
        set nearest_distance $distance
      }
    }
    if {[llength $items] < $tap_least && $nearest_distance <= $tap_reach} {
      make_leaves $items [output_net $nearest]
      continue
    }
    set count [expr {max(int(ceil([llength $items] / double($tap_sinks))), [tiles $items $tap_span])}]
    foreach group [split_items $items $count] {
      set tap [new_buffer $tap_master clock_tap_$taps [mean_point $group] $feed]
      set point [mean_point [make_leaves $group [output_net $tap]]]
      $tap setLocation [expr {[lindex $point 0] - [$tap_master getWidth] / 2}] [expr {[lindex $point 1] - [$tap_master getHeight] / 2}]
      lappend tap_items [list {*}$point $tap]
      incr taps
    }
  }

  # Branch buffers, each for the taps of one region, stand at the centroid of their taps.
  set count [expr {max(int(ceil([llength $tap_items] / double($branch_taps))), [tiles $tap_items $branch_span])}]
  set side [trunk_side [lindex [mean_point $tap_items] 0]]
  set drivers {}
  foreach group [split_items $tap_items $count] {
    set driver [new_buffer $branch_master clock_branch_${label}_[llength $drivers] [clear_of_macros {*}[mean_point $group]] $feed]
    foreach item $group {
      set input [[lindex $item 2] findITerm A]
      $input disconnect
      $input connect [output_net $driver]
    }
    if {$gate eq ""} {
      [$driver findITerm A] disconnect
      dict lappend heads $side [list {*}[mean_point $group] [$driver findITerm A]]
    }
    lappend drivers [list {*}[mean_point $group] $driver]
  }

  # The gate stands at the centroid of its branch buffers and hangs on the trunk buffer of its
  # side. An ICGx4 driving several branch buffers across the core took 60 to 80 ps at SS, so a
  # fanout buffer beside it drives them instead.
  lassign [clear_of_macros {*}[mean_point $drivers]] x y
  if {$gate ne ""} {
    $gate setLocation [expr {$x - [[$gate getMaster] getWidth] / 2}] [expr {$y - [[$gate getMaster] getHeight] / 2}]
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] disconnect
    dict lappend heads $side [list $x $y [$gate findITerm CLK]]
    if {[llength $drivers] > 1} {
      set fanout [new_buffer $fanout_master clock_fanout_$label [list $x $y] $feed]
      foreach item $drivers {
        set input [[lindex $item 2] findITerm A]
        $input disconnect
        $input connect [output_net $fanout]
      }
    }
  }
  utl::info FLW 946 [format "branch %s: %d sinks, %d taps, %d branch buffers on the %s side of the trunk" \
    $label [llength $sinks] [llength $tap_items] [llength $drivers] $side]
}
# TRUNK BUFFERS
# The centre buffer drives the side buffers, and each side buffer drives at most a few gates or
# ungated branch buffers of its side. One side buffer for all of them took 45 ps at SS and
# slowed the wire to each gate.
set centre [new_buffer $trunk_master clock_trunk_centre [list $centre_x $centre_y] $root_net]
set side_x [dict create west $west_x centre $centre_x east $east_x]
dict for {side items} $heads {
  set index 0
  foreach group [split_items $items [expr {int(ceil([llength $items] / double($trunk_loads)))}]] {
    set buffer [new_buffer $trunk_master clock_trunk_${side}_$index [list [dict get $side_x $side] $centre_y] [output_net $centre]]
    foreach item $group { [lindex $item 2] connect [output_net $buffer] }
    incr index
  }
}
utl::info FLW 947 "clk tree: [llength $branches] branches, $taps taps, $leaves leaves"

# RING CLOCK
# The tree builder builds only the ring clock's tree. Without a net list it would buffer the clk
# tree above again.
set ring_nets {}
set ring_net [[$block findBTerm ring_clk] getNet]
lappend ring_nets [$ring_net getName]
foreach iterm [$ring_net getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend ring_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join $ring_nets]}"
