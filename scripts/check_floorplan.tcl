source [file join [file dirname [info script]] .. flow setup.tcl]

set passed 0
set failed 0

proc verdict {ok name detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc um {dbu} { return [expr {$dbu / 1000.0}] }

proc utilization {block} {
  set core [$block getCoreArea]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return [expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}]
}

# FLOORPLAN UTILIZATION
# Cells, taps and macros over the core, on the netlist with scan flops before placement.
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(FLOORPLAN_ODB)
set floorplan_utilization [utilization [[$floorplan getChip] getBlock]]
verdict [expr {abs($floorplan_utilization - 100 * $::knot(utilization)) <= 1.0}] utilization \
  [format "%.1f%% at the floorplan, target %.0f%%" $floorplan_utilization [expr {100 * $::knot(utilization)}]]

# LAYOUT UNDER CHECK
# CI checks the placed database. On the final database the routed wires are checked too.
if {[info exists ::env(FINAL_ODB)] == [info exists ::env(PLACED_ODB)]} {
  puts "ERROR set exactly one of PLACED_ODB and FINAL_ODB"
  exit 2
}
set final [info exists ::env(FINAL_ODB)]
set layout [expr {$final ? $::env(FINAL_ODB) : $::env(PLACED_ODB)}]
if {![file readable $layout]} {
  puts "ERROR cannot read $layout"
  exit 2
}
puts "INFO checking [expr {$final ? {the final} : {the placed}}] database $layout"
read_db $layout
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# OUTLINE
set aspect [expr {$core_width / $core_height}]
verdict [expr {abs($aspect - $::knot(aspect)) <= 0.05}] aspect \
  [format "core %.2f x %.2f um, %.3f:1" $core_width $core_height $aspect]
puts [format "INFO %s utilization %.1f%%" [expr {$final ? "final" : "placed"}] [utilization $block]]

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
verdict [expr {[llength $macros] == 20}] macro_count "[llength $macros] macros"

foreach inst $macros {
  set name [string map {\\ ""} [$inst getName]]
  set box [$inst getBBox]
  set x [um [$box xMin]]
  set y [um [$box yMin]]
  set orient [$inst getOrient]
  set problems {}

  if {$orient ni {R0 MY}} { lappend problems "orientation $orient" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend problems "not fixed" }
  if {abs(($x - $core_x) / 0.054 - round(($x - $core_x) / 0.054)) > 1e-3} { lappend problems "x off the site grid" }
  if {abs(($y - $core_y) / $::knot(y_grid) - round(($y - $core_y) / $::knot(y_grid))) > 1e-3} { lappend problems "y off the row and M4 grid" }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend problems "outside the core"
  }

  # A macro edge near a core edge must touch it, because a narrower strip gets no taps.
  foreach {gap side} [list [expr {[$box xMin] - [$core xMin]}] west [expr {[$core xMax] - [$box xMax]}] east \
                           [expr {[$box yMin] - [$core yMin]}] south [expr {[$core yMax] - [$box yMax]}] north] {
    if {$gap > 0 && [um $gap] < $::knot(channel)} { lappend problems "[format %.2f [um $gap]] um from the $side core edge" }
  }

  # The pin edge faces a channel of rows, and the back abuts another macro.
  set pin_side [expr {$orient eq "R0" ? "west" : "east"}]
  set face_gap 1e9
  set back_gap 1e9
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
    if {[$other_box xMin] >= [$box xMax]} {
      set gap [um [expr {[$other_box xMin] - [$box xMax]}]]
      if {$pin_side eq "east"} { set face_gap [expr {min($face_gap, $gap)}] } else { set back_gap [expr {min($back_gap, $gap)}] }
    } elseif {[$other_box xMax] <= [$box xMin]} {
      set gap [um [expr {[$box xMin] - [$other_box xMax]}]]
      if {$pin_side eq "west"} { set face_gap [expr {min($face_gap, $gap)}] } else { set back_gap [expr {min($back_gap, $gap)}] }
    } else {
      lappend problems "overlaps [$other getName]"
    }
  }
  if {$face_gap < $::knot(channel)} { lappend problems "pin channel [format %.2f $face_gap] um" }
  if {$back_gap > 0.1 && $back_gap < $::knot(channel)} { lappend problems "back gap [format %.2f $back_gap] um" }

  # Analysis line buffer above repair, line buffers west of the middle and band sets east of it.
  set centre [expr {($x + [um [$box getDX]] / 2 - $core_x) / $core_width}]
  set high [expr {$y + [um [$box getDY]] / 2 > $core_y + $core_height / 2}]
  switch -regexp $name {
    {^u_analysis_buffer[./]} { if {$centre > 0.5 || !$high} { lappend problems "analysis macro not in the north-west group" } }
    {^u_repair_buffer[./]}   { if {$centre > 0.5 || $high} { lappend problems "repair macro not in the south-west group" } }
    {^u_band_memory[./]}     { if {$centre < 0.5} { lappend problems "band macro not in the east group" } }
    default             { lappend problems "macro outside the three memory units" }
  }

  verdict [expr {[llength $problems] == 0}] "macro $name" \
    [expr {[llength $problems] ? [join $problems {, }] : [format "%s at %.3f %.3f, channel %.2f um" $orient $x $y $face_gap]}]
}

# KEEP-OUTS
# No standard cell within the row halo of a macro.
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set cell [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    set halo [expr {round($::knot(row_halo) * 1000) - 1}]
    if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
        [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
      incr intruders
      break
    }
  }
}
verdict [expr {$intruders == 0}] keep_out "$intruders cells inside a macro halo of $::knot(row_halo) um"

# PIN SIDES
# Stream pins within 50 um of their edge midpoint, clock within 5 um of the north midpoint.
set middle_x [expr {[um [$die dx]] / 2}]
set middle_y [expr {[um [$die dy]] / 2}]
set rules {
  analysis_* west 50  repair_* west 50  out_* east 50
  clk north 5  rst_n north 50  ring_* north 50  scan_* south 200
}
set signal_ports 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  incr signal_ports
  set name [$term getName]
  set pin [lindex [$term getBPins] 0]
  if {$pin eq ""} { verdict 0 "pin $name" "not placed"; continue }
  set box [$pin getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set layer [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
  set side [expr {$x <= 0.5 ? "west" : $x >= [um [$die xMax]] - 0.5 ? "east" : $y <= 0.5 ? "south" : "north"}]
  foreach {pattern edge reach} $rules {
    if {![string match $pattern $name]} continue
    set offset [expr {$edge in {west east} ? abs($y - $middle_y) : abs($x - $middle_x)}]
    set ok [expr {$side eq $edge && $offset <= $reach && [scan $layer M%d] <= 7}]
    if {!$ok} { verdict 0 "pin $name" "on the $side edge on $layer, [format %.1f $offset] um from the middle, wanted $edge within $reach" }
    set checked($name) $ok
    break
  }
  if {![info exists checked($name)]} { verdict 0 "pin $name" "no side is planned for it" }
}
set good [llength [lmap {name ok} [array get checked] { if {$ok} { set name } else continue }]]
verdict [expr {$good == $signal_ports}] pin_sides "$good of $signal_ports signal pins on their planned edge"

# ROUTING LAYERS
# Signals end at M7 in the flow's settings, and M8 and M9 hold only the supply mesh.
set config [read [open [file join [file dirname [info script]] .. flow config.mk]]]
regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $config -> top_layer
verdict [expr {[info exists top_layer] && $top_layer eq "M7"}] routing_layers "signals up to [expr {[info exists top_layer] ? $top_layer : {unset}}]"

set upper_layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [scan [$layer getName] M%d] > 7} { lappend upper_layers $layer }
}
set upper {}
set routed 0
set unrouted 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach wire [$net getSWires] { lappend upper [$net getName] }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr unrouted }
    continue
  }
  incr routed
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    if {[$decoder getLayer] in $upper_layers} { lappend upper [$net getName]; break }
  }
}
verdict [expr {[llength $upper] == 0}] signal_layers \
  "[llength $upper] signal nets above M7[expr {[llength $upper] ? ", first [lindex $upper 0]" : ""}]"

# A final database without wires would pass the layer check unseen.
if {$final} {
  verdict [expr {$routed > 0 && $unrouted == 0}] signal_routing "$routed signal nets routed, $unrouted with two or more pins unrouted"
}

# SUPPLIES
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  set layers {}
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} { lappend layers [[$shape getTechLayer] getName] }
      }
    }
  }
  set layers [lsort -unique $layers]
  set missing [lmap layer {M1 M2 M5 M6 M7 M8 M9} { if {$layer in $layers} continue; set layer }]
  verdict [expr {[llength $missing] == 0}] "grid $supply" "straps on [join $layers { }]"
  set loose 0
  foreach inst [$block getInsts] {
    set term [$inst findITerm $supply]
    if {$term ne "NULL" && [$term getNet] ne $net} { incr loose }
  }
  verdict [expr {$loose == 0}] "supply $supply" "$loose instances with $supply unconnected"
  set connected [expr {![catch {check_power_grid -net $supply} message]}]
  verdict $connected "grid $supply reaches every pin" [expr {$connected ? "check_power_grid is clean" : $message}]
}

# POWER SOURCES
# Every feed point of the drop analysis lies on a strap of its own rail.
set sources_file [expr {[info exists ::env(POWER_SOURCES)] ? $::env(POWER_SOURCES) :
  [file join [file dirname [info script]] .. signoff knot_msr.sources.toml]}]
set rail ""
set feeds {}
set unread {}
foreach line [split [read [open $sources_file]] \n] {
  if {[regexp {^sources\.(\w+) = \[$} $line -> rail]} continue
  if {$rail eq ""} continue
  if {[regexp {^\s*\["(\w+)", ([-\d.]+), ([-\d.]+)\],?$} $line -> layer x y]} {
    lappend feeds [list $rail $layer [expr {round($x * 1000)}] [expr {round($y * 1000)}]]
  } elseif {$line eq "\]"} {
    set rail ""
  } else {
    lappend unread $line
  }
}
if {[llength $unread]} { verdict 0 power_sources "[llength $unread] unread lines in $sources_file, first [lindex $unread 0]" }
set layers [lsort -unique [lmap feed $feeds { lindex $feed 1 }]]
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ni $layers} continue
      lappend straps [list [$net getName] [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
}
array set points {VDD 0 VSS 0}
set stray {}
foreach feed $feeds {
  lassign $feed rail layer x y
  incr points($rail)
  set owner ""
  foreach strap $straps {
    lassign $strap net strap_layer left bottom right top
    if {$strap_layer eq $layer && $x >= $left && $x <= $right && $y >= $bottom && $y <= $top} { set owner $net }
  }
  if {$owner ne $rail} {
    lappend stray "$rail [format {%.3f %.3f} [um $x] [um $y]] on [expr {$owner eq {} ? {no strap} : $owner}]"
  }
}
verdict [expr {$points(VDD) > 0 && $points(VSS) > 0 && [llength $stray] == 0}] power_sources \
  "$points(VDD) VDD and $points(VSS) VSS feed points, [llength $stray] off their rail's straps[expr {[llength $stray] ? ", first [lindex $stray 0]" : ""}]"

# SCAN FLOPS
# Every flop but the reset synchronizers is a scan flop whose enable comes from scan_en,
# directly or through repair buffers.
proc driven_by_port {net port} {
  for {set depth 0} {$depth < 200 && $net ne "NULL"} {incr depth} {
    foreach term [$net getBTerms] { if {[$term getName] eq $port} { return 1 } }
    set source ""
    foreach term [$net getITerms] { if {[$term isOutputSignal]} { set source $term } }
    if {$source eq "" || ![string match BUF* [[[$source getInst] getMaster] getName]]} { return 0 }
    set net [[[$source getInst] findITerm A] getNet]
  }
  return 0
}

set plain 0
set scanned 0
set unenabled 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scanned
    if {![driven_by_port [[$inst findITerm SE] getNet] scan_en]} { incr unenabled }
  } elseif {[string match DFF* $master] && ![string match *reset_sync* [$inst getName]]} {
    incr plain
  }
}
verdict [expr {$plain == 0 && $unenabled == 0 && $scanned > 0}] scan_flops \
  "$scanned scan flops, $plain plain flops outside the reset synchronizers, $unenabled not enabled by scan_en"

# SCAN CHAINS
# Each chain is traced from its scan_in port, through SI pins and any buffers or inverters that
# repair added, to a scan_out port, and then held to the chain list that the stitching wrote.
proc clock_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach term [$net getBTerms] { return [$term getName] }
    set source ""
    foreach term [$net getITerms] { if {[$term isOutputSignal]} { set source $term } }
    if {$source eq ""} { return "" }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Scan inputs and scan outputs reached from a net, each with the inversions on its way.
proc scan_successors {net} {
  set found {}
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net inverted
    if {$net eq "NULL"} continue
    foreach term [$net getBTerms] {
      if {[string match scan_out* [$term getName]]} { lappend found [list port [$term getName] $inverted] }
    }
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$term getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $inverted]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend pending [list [[$inst findITerm Y] getNet] $inverted]
      } elseif {[string match INV* $master]} {
        lappend pending [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      }
    }
  }
  return $found
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set first_stages 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [string match *_sync/first* [string map {\\ ""} [$inst getName]]]} {
    incr first_stages
  }
}
verdict [expr {$first_stages > 0}] synchronizer_stages "$first_stages scan flops are synchronizer first stages (*_sync/first*)"

set stitched 0
set core_lengths {}
for {set index 0} {$index < 20} {incr index} {
  set expected_clock [expr {$index < 19 ? "clk" : "ring_clk"}]
  set limit [expr {$index < 19 ? 800 : 799}]
  set problems {}
  set order {}
  set clocks {}
  set inversions 0
  set wire 0.0
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set point [list [um [[[$block findBTerm "scan_in\[$index\]"] getBBox] xMin]] 0.0]
  while {1} {
    set next [scan_successors $net]
    if {[llength $next] != 1} {
      set source [expr {[llength $order] ? "position [expr {[llength $order] - 1}]" : "scan_in\[$index\]"}]
      lappend problems "[llength $next] scan loads after $source"
      break
    }
    lassign [lindex $next 0] kind target inverted
    incr inversions $inverted
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$index\]"} { lappend problems "ends on $target" }
      set box [[$block findBTerm $target] getBBox]
      set wire [expr {$wire + abs([um [$box xMin]] - [lindex $point 0]) + [lindex $point 1]}]
      break
    }
    if {[info exists chain_of($target)]} {
      lappend problems "[$target getName] is in chain $chain_of($target) already"
      break
    }
    set chain_of($target) $index
    lappend order $target
    incr inversions
    set next_point [centre $target]
    set wire [expr {$wire + abs([lindex $next_point 0] - [lindex $point 0]) + abs([lindex $next_point 1] - [lindex $point 1])}]
    set point $next_point
    dict incr clocks [clock_port [[$target findITerm CLK] getNet]]
    set net [[$target findITerm QN] getNet]
  }
  incr stitched [llength $order]
  set traced($index) [list $expected_clock [llength $order] [expr {$inversions % 2}] \
    [lmap inst $order { string map {\\ ""} [$inst getName] }]]

  if {[dict keys $clocks] ne [list $expected_clock]} { lappend problems "clocks [join [dict keys $clocks] {, }], wanted $expected_clock" }
  if {[llength $order] > $limit} { lappend problems "[llength $order] flops, limit $limit" }
  if {[llength $order] && [string match *_sync/first* [string map {\\ ""} [[lindex $order end] getName]]]} {
    lappend problems "ends on synchronizer stage [[lindex $order end] getName]"
  }
  if {$index < 19} { lappend core_lengths [llength $order] }
  verdict [expr {[llength $problems] == 0}] "chain $index" [expr {[llength $problems] ? [join $problems {, }] : \
    [format "%d flops on %s, %s, %.0f um port to port" [llength $order] $expected_clock \
      [expr {$inversions % 2 ? "inverting" : "not inverting"}] $wire]}]
}

set mean [expr {double([tcl::mathop::+ {*}$core_lengths]) / [llength $core_lengths]}]
set shortest [tcl::mathfunc::min {*}$core_lengths]
set longest [tcl::mathfunc::max {*}$core_lengths]
verdict [expr {$longest - $mean <= 0.01 * $mean && $mean - $shortest <= 0.01 * $mean}] chain_balance \
  [format "clk chains hold %d to %d flops, mean %.1f" $shortest $longest $mean]

set scan_flops [llength [lmap inst [$block getInsts] { if {![string match SDFH* [[$inst getMaster] getName]]} continue; set inst }]]
verdict [expr {$stitched == $scan_flops}] chain_coverage "$stitched of $scan_flops scan flops in a chain"

# The chain list feeds the shift simulation, so it must describe the database exactly.
set chain_file [file join [file dirname $layout] scan_chains.txt]
set listed_problems {}
if {![file readable $chain_file]} {
  lappend listed_problems "$chain_file is missing"
} else {
  set stream [open $chain_file]
  foreach line [split [read $stream] \n] {
    if {[regexp {^chain (\d+) (\S+) (\d+) ([01])$} $line -> index clock length inverting]} {
      set listed($index) [list $clock $length $inverting {}]
    } elseif {[regexp {^(\d+) (\S+)$} $line -> position name] && [info exists index]} {
      lset listed($index) 3 end+1 $name
    } elseif {$line ne "" && ![string match #* $line]} {
      lappend listed_problems "unread line '$line'"
      break
    }
  }
  close $stream
  for {set index 0} {$index < 20} {incr index} {
    if {![info exists listed($index)]} {
      lappend listed_problems "chain $index missing"
    } elseif {$listed($index) ne $traced($index)} {
      lassign $listed($index) clock length inverting
      lappend listed_problems "chain $index listed as $length flops on $clock, inverting $inverting, traced as\
        [lindex $traced($index) 1] flops, inverting [lindex $traced($index) 2]"
    }
  }
}
verdict [expr {[llength $listed_problems] == 0}] chain_list \
  [expr {[llength $listed_problems] ? [join [lrange $listed_problems 0 4] {; }] : "[file tail $chain_file] matches the traced chains"}]

puts "$passed passed, $failed failed"
if {$failed} { exit 1 }
