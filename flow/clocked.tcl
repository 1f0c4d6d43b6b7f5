source [file join [file dirname [info script]] report.tcl]

global block taps
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM CLOCK TAPS
# Each macro gets a buffer of its own beside its clock pin, fed from a nearby net of its branch,
# so that it is clocked up to 40 ps ahead of the registers at its pins and never after them. That
# covers part of the macros' 50 ps hold and gives the read the same time. The macro's 25 fF on a
# tree net would slow that net's registers.
set early_limit 40.0
set aim 20.0                       ;# ahead of the earliest register at the pins
set reach 60000                    ;# tap driver to clock pin, in database units
set nearest 6                      ;# taps tried where none is within reach
set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]

set register_clock_pin {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  dict set register_clock_pin [get_full_name [get_cells -of_objects $pin]] $pin
}

# Nets of a branch below its gate, through the tree's buffers.
proc branch_nets {root} {
  set found {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
    }
  }
  return $found
}

# Tap whose driver arrival plus the measured offset lands nearest the aim at every corner.
proc pick_tap {candidates target offset} {
  set best ""
  set best_cost 1e9
  dict for {net arrival} $candidates {
    set cost 0.0
    dict for {corner time} $arrival {
      set cost [expr {max($cost, abs($time + [dict get $offset $corner] - [dict get $target $corner]))}]
    }
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  return $best
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

set taps {}
set index 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set macro [sta::find_instance [$inst getName]]
  set clock_pin [$inst findITerm clk]
  set branch [$block findNet [[odb::dbStringProperty_find $inst knot_clock_net] getValue]]

  # Registers at the pins: those within three cells of its inputs or of its read data.
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects $macro] {
    if {[get_property $pin lib_pin_name] eq "clk"} continue
    if {[get_property $pin direction] eq "input"} { lappend inputs $pin } else { lappend outputs $pin }
  }
  set near {}
  foreach pin [concat [get_fanin -to $inputs -startpoints_only -flat -levels 3] [get_fanout -from $outputs -endpoints_only -flat -levels 3]] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $register_clock_pin $name]} { dict set near $name [dict get $register_clock_pin $name] }
  }
  set earliest {}
  set latest {}
  dict for {name pin} $near {
    dict for {corner time} [knot_clock_arrival $pin clk] {
      if {![dict exists $earliest $corner] || $time < [dict get $earliest $corner]} { dict set earliest $corner $time }
      if {![dict exists $latest $corner] || $time > [dict get $latest $corner]} { dict set latest $corner $time }
    }
  }
  set target [dict map {corner time} $earliest { expr {$time - $aim} }]

  # Candidate taps near the pin, with the arrival at their drivers.
  set pin_box [$clock_pin getBBox]
  set by_distance {}
  foreach net [branch_nets $branch] {
    set driver [driver_inst $net]
    if {$driver eq "NULL"} continue
    lassign [$driver getLocation] x y
    lappend by_distance [list [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}] $net $driver]
  }
  set candidates {}
  foreach entry [lsort -integer -index 0 $by_distance] {
    lassign $entry distance net driver
    if {$distance > $reach && [dict size $candidates] >= $nearest} break
    set pin [sta::find_pin [$driver getName]/[[[$driver getFirstOutput] getMTerm] getName]]
    dict set candidates [$net getName] [knot_clock_arrival $pin clk]
  }

  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  set leaf [odb::dbNet_create $block sram_clock_$index]
  $leaf setSigType CLOCK
  [$buffer findITerm Y] connect $leaf
  $clock_pin connect $leaf
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  dict set taps [$inst getName] [dict create buffer $buffer candidates $candidates target $target \
    earliest $earliest latest $latest registers [dict size $near] offset {slow 25.0 fast 14.0}]
  incr index
}

# Connect each buffer to the tap that its entry names, and measure the macros.
proc connect_taps {key} {
  global block taps
  dict for {name tap} $taps {
    set net [$block findNet [dict get $tap $key]]
    set input [[dict get $tap buffer] findITerm A]
    if {[$input getNet] ne $net} {
      if {[$input getNet] ne "NULL"} { $input disconnect }
      $input connect $net
    }
  }
  estimate_parasitics -placement
  dict for {name tap} $taps {
    dict set taps $name arrival [knot_clock_arrival [sta::find_pin $name/clk] clk]
  }
}

# Three rounds: each measures the buffer and its wire from the last tap and corrects the next.
# The wire differs from tap to tap, so the best of the rounds is kept.
detailed_placement
foreach round {1 2 3} {
  dict for {name tap} $taps {
    dict set taps $name tap [pick_tap [dict get $tap candidates] [dict get $tap target] [dict get $tap offset]]
  }
  connect_taps tap
  dict for {name tap} $taps {
    set tap_time [dict get $tap candidates [dict get $tap tap]]
    set offset {}
    set cost 0.0
    dict for {corner time} [dict get $tap arrival] {
      dict set offset $corner [expr {$time - [dict get $tap_time $corner]}]
      set cost [expr {max($cost, abs($time - [dict get $tap target $corner]))}]
    }
    dict set taps $name offset $offset
    if {![dict exists $tap best_cost] || $cost < [dict get $tap best_cost]} {
      dict set taps $name best [dict get $tap tap]
      dict set taps $name best_cost $cost
    }
  }
}
connect_taps best

dict for {name tap} $taps {
  dict for {corner time} [dict get $tap arrival] {
    set ahead [expr {[dict get $tap earliest $corner] - $time}]
    if {$ahead < 0 || $ahead > $early_limit} {
      utl::warn FLW 945 [format "%s %s: clocked %.1f ps ahead of its registers" $name $corner $ahead]
    }
    utl::info FLW 944 [format "%s %s: tap %s, macro %.1f ps, %d registers at its pins %.1f to %.1f ps, ahead by %.1f ps" \
      $name $corner [dict get $tap best] $time [dict get $tap registers] [dict get $tap earliest $corner] \
      [dict get $tap latest $corner] $ahead]
  }
}
global_connect

# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the mean register arrival, which the constraints measure on the tree.
set ::clock_tree_built 1
read_sdc $::env(KNOT_SDC)

# SCAN ENABLE
# The constraints hold scan_en low by case analysis, which keeps its net, a load on every scan flop,
# out of repair_design. It is released for that step alone, so that the net is buffered for slew.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

# TIMING REPAIR
repair_timing_helper
detailed_placement
global_connect

# SHIFT HOLD
# Shift paths (QN to SI) are timed only while scan_en may be high. Hold does not depend on the
# period, so they are repaired under the functional constraints with scan_en released, and only
# for hold. Held at 1, as the shift mode holds it, scan_en would also hold the clock gates' test
# enables, and OpenSTA passes no clock through such a gate.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_connect
estimate_parasitics -placement

knot_report cts
