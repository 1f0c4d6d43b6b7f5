source [file join [file dirname [info script]] names.tcl]

# The flow sources this file inside a procedure, so what the procedures share is global.
set block [ord::get_db_block]
set db [ord::get_db]
set ::chain_lane_width 5.0   ;# um, two lanes at least per chain
set hop_limit 10.0           ;# um, longer SI wires get a buffer

proc scan_clock {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach term [$net getBTerms] { return [$term getName] }
    set driver ""
    foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver $term } }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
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

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

proc port_centre {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# Lanes of about chain_lane_width run south to north and back, an even number of them, so
# that a chain starts and ends at the south edge beside the scan pins.
proc serpentine {insts} {
  set placed [lmap inst $insts { list $inst {*}[centre $inst] }]
  set by_x [lsort -real -index 1 $placed]
  set west [lindex $by_x 0 1]
  set width [expr {[lindex $by_x end 1] - $west}]
  set lanes [expr {max(2, 2 * round($width / (2 * $::chain_lane_width)))}]
  set lane_width [expr {max($width / $lanes, 1e-3)}]

  set order {}
  for {set lane 0} {$lane < $lanes} {incr lane} { set members($lane) {} }
  foreach item $placed {
    set lane [expr {min($lanes - 1, int(([lindex $item 1] - $west) / $lane_width))}]
    lappend members($lane) $item
  }
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set direction [expr {$lane % 2 ? "-decreasing" : "-increasing"}]
    foreach item [lsort -real $direction -index 2 $members($lane)] { lappend order [lindex $item 0] }
  }
  return $order
}

# SCAN FLOPS BY CLOCK
set domain [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [scan_clock [[$inst findITerm CLK] getNet]]
  if {![dict exists $domain $clock]} {
    utl::error FLW 940 "scan flop [$inst getName] is clocked from '$clock', neither clk nor ring_clk"
  }
  dict lappend domain $clock $inst
}

# SYNCHRONIZERS
# A first stage is followed in its chain by its own second stage, which its QN already feeds
# through one inverter, so the first stage never drives a scan output or a foreign flop.
set second_of [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![string match SDFH* [[$inst getMaster] getName]] || ![string match *_sync/first* $name]} continue
  set found {}
  set nets [list [[$inst findITerm QN] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach term [$net getITerms] {
      set load [$term getInst]
      set master [[$load getMaster] getName]
      if {[regexp {^(BUF|INV)} $master] && [$term isInputSignal]} {
        lappend nets [[$load findITerm Y] getNet]
      } elseif {[string match SDFH* $master] && [[$term getMTerm] getName] eq "D"} {
        lappend found $load
      }
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 941 "synchronizer stage $name feeds [llength $found] flops, expected its second stage alone"
  }
  dict set second_of $inst [lindex $found 0]
}
if {[dict size $second_of] == 0} {
  utl::error FLW 942 "no synchronizer first stage found (*_sync/first*)"
}
set seconds [dict values $second_of]

# CHAIN ORDER
# Chains 0 to 18 split the clk flops into slabs of equal count from west to east, and chain 19
# takes the ring_clk flops.
proc with_seconds {order second_of} {
  set result {}
  foreach inst $order {
    lappend result $inst
    if {[dict exists $second_of $inst]} { lappend result [dict get $second_of $inst] }
  }
  return $result
}

set core_flops [lmap inst [dict get $domain clk] { if {$inst in $seconds} continue; set inst }]
set core_flops [lmap item [lsort -real -index 1 [lmap inst $core_flops { list $inst {*}[centre $inst] }]] { lindex $item 0 }]
set core_chains 19
set chains {}
set start 0
for {set index 0} {$index < $core_chains} {incr index} {
  set end [expr {($index + 1) * [llength $core_flops] / $core_chains}]
  lappend chains [with_seconds [serpentine [lrange $core_flops $start [expr {$end - 1}]]] $second_of]
  set start $end
}

set ring_flops [lmap inst [dict get $domain ring_clk] { if {$inst in $seconds} continue; set inst }]
lappend chains [with_seconds [serpentine $ring_flops] $second_of]

# The ECO appends one configuration flop to the ring chain.
set longest [tcl::mathfunc::max {*}[lmap order $chains { llength $order }]]
if {$longest > 800 || [llength [lindex $chains end]] > 799} {
  utl::error FLW 943 "chains too long: longest $longest, ring chain [llength [lindex $chains end]]"
}

# STITCHING
# SI of each flop moves from its own QN to the QN of the flop before it. Where the two flops
# stand more than hop_limit apart, a buffer beside the earlier flop drives the SI wire, because
# that wire on QN slowed functional paths by up to 60 ps. The tie on each scan output gives way
# to a buffer beside the last flop, which keeps the port's own net.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set hop_buffers 0
set index 0
foreach order $chains {
  set port [$block findBTerm "scan_in\[$index\]"]
  set port_net [$port getNet]
  if {$port_net eq "NULL"} {
    set port_net [knot_create_net "scan_in\[$index\]"]
    $port connect $port_net
  }
  # The ports were buffered before the chains existed, so each scan input gets its own buffer
  # beside the port; the detailed placer legalizes it.
  set buffer [knot_create_inst $buffer_master "scan_in_buffer_$index"]
  [$buffer findITerm A] connect $port_net
  set net [knot_create_net "scan_in_${index}_buffered"]
  [$buffer findITerm Y] connect $net
  set box [$port getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 2000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set previous ""
  set position 0
  foreach inst $order {
    if {$previous ne ""} {
      lassign [centre $previous] from_x from_y
      lassign [centre $inst] to_x to_y
      if {abs($to_x - $from_x) + abs($to_y - $from_y) > $hop_limit} {
        set buffer [knot_create_inst $buffer_master "scan_hop_buffer_${index}_$position"]
        [$buffer findITerm A] connect $net
        set net [knot_create_net "scan_hop_${index}_$position"]
        [$buffer findITerm Y] connect $net
        $buffer setLocation {*}[$previous getLocation]
        $buffer setPlacementStatus PLACED
        incr hop_buffers
      }
    }
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$inst findITerm QN] getNet]
    set previous $inst
    incr position
  }

  set port [$block findBTerm "scan_out\[$index\]"]
  set out_net [$port getNet]
  set ties [lmap term [$out_net getITerms] { $term getInst }]
  if {[llength $ties] != 1 || ![string match TIELO* [[[lindex $ties 0] getMaster] getName]]} {
    utl::error FLW 944 "scan_out\[$index\] is not tied low alone; the design may be stitched already"
  }
  odb::dbInst_destroy [lindex $ties 0]

  set buffer [knot_create_inst $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation {*}[[lindex $order end] getLocation]
  $buffer setPlacementStatus PLACED
  incr index
}

# CHAIN LIST
# Every SDFH stores the complement of what it captured, so a chain of odd length shows the
# complement of scan_in at scan_out.
set file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $file "# Scan chains of knot_msr, generated by flow/chains.tcl after global placement."
puts $file "# chain INDEX CLOCK LENGTH INVERTING, then one line per flop from scan_in: POSITION INSTANCE"
set index 0
foreach order $chains {
  set clock [expr {$index < $core_chains ? "clk" : "ring_clk"}]
  set wire 0.0
  set points [list [port_centre "scan_in\[$index\]"] {*}[lmap inst $order { centre $inst }] [port_centre "scan_out\[$index\]"]]
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set wire [expr {$wire + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  puts $file "chain $index $clock [llength $order] [expr {[llength $order] % 2}]"
  set position 0
  foreach inst $order {
    puts $file "$position [string map {\\ ""} [$inst getName]]"
    incr position
  }
  utl::info FLW 945 [format "chain %d: %d flops on %s, %.0f um from port to port" \
    $index [llength $order] $clock $wire]
  incr index
}
close $file
utl::info FLW 946 "$hop_buffers scan wires longer than $hop_limit um buffered"

# SCAN ENABLE TREE
# scan_en reaches every scan flop and clock gate. Left to repair, which saw it only with its case
# analysis lifted, it was buffered as chains up to 57 buffers deep. It is built here as a fanout
# tree instead: a buffer beside the port drives top, middle and leaf buffers, each placed at the
# centroid of its loads, and the detailed placer legalizes them.
proc split_points {items count} {
  if {$count <= 1 || [llength $items] <= 1} { return [list $items] }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide ? 0 : 1}] $items]
  set first [expr {$count / 2}]
  set cut [expr {round([llength $sorted] * double($first) / $count)}]
  return [concat [split_points [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [split_points [lrange $sorted $cut end] [expr {$count - $first}]]]
}

# Items {x y term} in groups of at most size loads and span um, each driven by a new buffer at
# its centroid. Returns the buffers' inputs as items.
proc enable_level {items size span master prefix} {
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set tiles [expr {max(1, int(ceil(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $span))) * \
    max(1, int(ceil(([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $span)))}]
  set count [expr {max(int(ceil([llength $items] / double($size))), $tiles)}]
  set inputs {}
  set index 0
  foreach group [split_points $items $count] {
    if {![llength $group]} continue
    set x [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 0 }]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / [llength $group]}]
    set buffer [knot_create_inst $master ${prefix}_$index]
    set net [knot_create_net ${prefix}_${index}_net]
    [$buffer findITerm Y] connect $net
    foreach item $group {
      set term [lindex $item 2]
      $term disconnect
      $term connect $net
    }
    $buffer setLocation [expr {round($x * 1000 - [$master getWidth] / 2)}] [expr {round($y * 1000 - [$master getHeight] / 2)}]
    $buffer setPlacementStatus PLACED
    lappend inputs [list $x $y [$buffer findITerm A]]
    incr index
  }
  return $inputs
}

set enable_net [$block findNet scan_en]
set enable_sinks {}
foreach term [$enable_net getITerms] {
  if {[$term isInputSignal]} { lappend enable_sinks [list {*}[centre [$term getInst]] $term] }
}
set leaf_inputs [enable_level $enable_sinks 32 25.0 [$db findMaster BUFx4f_ASAP7_75t_R] scan_enable_leaf]
set middle_inputs [enable_level $leaf_inputs 12 80.0 [$db findMaster BUFx6f_ASAP7_75t_R] scan_enable_middle]
set top_inputs [enable_level $middle_inputs 8 400.0 [$db findMaster BUFx12f_ASAP7_75t_R] scan_enable_top]
set port_master [$db findMaster BUFx12f_ASAP7_75t_R]
set port_buffer [knot_create_inst $port_master scan_enable_port_buffer]
set port_net [knot_create_net scan_enable_port_net]
[$port_buffer findITerm A] connect $enable_net
[$port_buffer findITerm Y] connect $port_net
foreach item $top_inputs { [lindex $item 2] connect $port_net }
lassign [port_centre scan_en] x y
set core [$block getCoreArea]
set x [expr {min(max(round($x * 1000), [$core xMin]), [$core xMax] - 2000)}]
set y [expr {min(max(round($y * 1000), [$core yMin]), [$core yMax] - 2000)}]
$port_buffer setLocation $x $y
$port_buffer setPlacementStatus PLACED
utl::info FLW 949 [format "scan_en tree: %d loads, %d leaf, %d middle and %d top buffers behind the port buffer" \
  [llength $enable_sinks] [llength $leaf_inputs] [llength $middle_inputs] [llength $top_inputs]]
