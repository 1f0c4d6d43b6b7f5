source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] names.tcl]

set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(KNOT_SDC)
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# PARASITICS
# Extracted as in the final report and read at every corner, so that the repair sees the slack
# that the final report and sign-off see.
define_process_corner -ext_model_index 0 X
proc knot_extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner [sta::scenes] {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

knot_extract 5_4_eco_start
knot_report eco_start

# OPENING FOR REPAIR
source [file join [file dirname [info script]] eco_route.tcl]
knot_eco_open

# CLOCK LEAVES
# A leaf whose register clock pins see more than leaf_slew_limit at the slow corner gets a second
# driver of the same size on the same input, which takes the half of those registers farther from
# the first driver along the leaf's longer side. Other loads, such as the SRAM clock taps, stay.
# Sign-off holds register clock pins to 60 ps at the typical corner.
set leaf_slew_limit 55.0   ;# ps, slow corner

proc knot_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc knot_register_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    set master [[$term getInst] getMaster]
    if {[$term isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]
        && [[$term getMTerm] getName] eq "CLK"} {
      lappend pins $term
    }
  }
  return $pins
}

proc knot_split_leaf {net registers} {
  global block
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { set driver [$term getInst] }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    utl::warn FLW 961 "clock net [$net getName] has no buffer driver to copy"
    return 0
  }

  set points {}
  foreach term $registers { lappend points [list $term {*}[knot_centre [$term getInst]]] }
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set order [lsort -integer -index $axis $points]
  set half [expr {[llength $order] / 2}]
  set first [lrange $order 0 [expr {$half - 1}]]
  set second [lrange $order $half end]
  set near_end [lindex [knot_centre $driver] [expr {$axis - 1}]]
  set first_mean [expr {[tcl::mathop::+ {*}[lmap point $first { lindex $point $axis }]] / double([llength $first])}]
  set second_mean [expr {[tcl::mathop::+ {*}[lmap point $second { lindex $point $axis }]] / double([llength $second])}]
  set far [expr {abs($first_mean - $near_end) > abs($second_mean - $near_end) ? $first : $second}]

  set name [$net getName]
  set buffer [knot_create_inst [$driver getMaster] ${name}_split]
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  set split [knot_create_net ${name}_split_net]
  $split setSigType CLOCK
  [$buffer findITerm Y] connect $split
  foreach point $far {
    set term [lindex $point 0]
    $term disconnect
    $term connect $split
  }
  set x [expr {round([tcl::mathop::+ {*}[lmap point $far { lindex $point 1 }]] / double([llength $far]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap point $far { lindex $point 2 }]] / double([llength $far]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 962 [format "clock leaf %s split: %d of %d registers to %s" $name [llength $far] \
    [llength $registers] ${name}_split]
  return 1
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set registers [knot_register_pins $net]
  if {[llength $registers] < 4} continue
  set worst 0.0
  foreach term $registers {
    set pin [sta::find_pin [[$term getInst] getName]/CLK]
    if {$pin ne "NULL"} { set worst [expr {max($worst, [get_property $pin slew_max])}] }
  }
  if {$worst > $leaf_slew_limit} { lappend leaves [list $net $registers] }
}
set split_leaves 0
foreach leaf $leaves { incr split_leaves [knot_split_leaf {*}$leaf] }
utl::info FLW 963 "$split_leaves of [llength $leaves] clock leaves over $leaf_slew_limit ps split"

# DESIGN RULES
# Routed wires put a few data pins over the sign-off slew limit of 320 ps, some only at the fast
# corner, whose Liberty allows more. The limit is set on the design for this repair alone.
# scan_en, held low by the functional constraints, is released so that its tree is repaired too.
# The full reroute below lays every wire again, and a load's slew moves with it: in the clean-
# checkout run of commit 45d2082 a 120 um two-pin net on M2 went from 125 ps at this point to
# 348 ps after the reroute (its capacitance from 15.1 to 34.4 fF at the same length), and the
# next four pins of that database stood at 300 to 312 ps. The repair therefore aims 20% under the
# limit (256 ps), and a second pass puts a repeater on every net longer than 100 um, where wire
# resistance makes the slew grow with the square of the length (runs/release.rst, Cause of the
# slew miss). The resizer judges a repeater on estimated wires, which in the next clean-checkout
# run put a BUFx2 on the worst setup path and left it at -31.8 ps after the reroute, so the second
# pass leaves alone every net whose driver has less than repeater_slack of setup slack.
set slew_margin 20        ;# percent under the limit
set max_wire_length 100   ;# um
set repeater_slack 100.0  ;# ps at the slow corner
set_max_transition 320 [current_design]
unset_case_analysis [get_ports scan_en]
set cells_before [llength [$block getInsts]]
repair_design -slew_margin $slew_margin -cap_margin 5 -verbose
set cells_slew [llength [$block getInsts]]
set protected {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} continue
    set pin [sta::find_pin [[$term getInst] getName]/[[$term getMTerm] getName]]
    if {$pin ne "NULL" && [get_property $pin slack_max] < $repeater_slack} {
      $net setDoNotTouch 1
      lappend protected $net
    }
  }
}
repair_design -slew_margin $slew_margin -cap_margin 5 -max_wire_length $max_wire_length -verbose
foreach net $protected { $net setDoNotTouch 0 }
utl::info FLW 955 [format "eco: design rule repair added %d cells for slew and capacitance, %d repeaters on long nets; %d nets under %.0f ps of setup slack kept from repeaters" \
  [expr {$cells_slew - $cells_before}] [expr {[llength [$block getInsts]] - $cells_slew}] [llength $protected] $repeater_slack]
set_case_analysis 0 [get_ports scan_en]

# The resizer judges new buffers on estimated wires, which a routed database lacks, so a pin that
# the extracted wires still put over the limit gets the next larger driver of the same function
# and threshold voltage instead.
set slew_aim [expr {320.0 * (100 - $slew_margin) / 100}]   ;# ps

proc knot_slow_pins {aim} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set driver ""
    set worst 0.0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
        continue
      }
      set pin [sta::find_pin [[$term getInst] getName]/[[$term getMTerm] getName]]
      if {$pin ne "NULL"} { set worst [expr {max($worst, [get_property $pin slew_max])}] }
    }
    if {$worst > $aim && $driver ne ""} { lappend found [list $driver $worst] }
  }
  return $found
}

# The next size is the next larger drive strength of the same function, never just the next
# larger area: XNOR2x1 is larger than XNOR2x2 and weaker, and a swap from the one to the other
# took a load from 257 ps to 456 ps in a clean-checkout run.
proc knot_drive {text} {
  return [expr {double([string map {p .} [string trimright $text f]])}]
}

proc knot_size_up {inst} {
  set pattern {^(.*?)x([0-9p]+f?)(_ASAP7_75t_[A-Z]+)$}
  set name [[$inst getMaster] getName]
  if {![regexp $pattern $name -> base drive flavour]} { return 0 }
  set strength [knot_drive $drive]
  set best ""
  set best_strength 0.0
  foreach candidate [get_lib_cells */${base}x*$flavour] {
    if {![regexp $pattern [get_name $candidate] -> candidate_base candidate_drive] || $candidate_base ne $base} continue
    if {[get_property $candidate dont_use]} continue
    set candidate_strength [knot_drive $candidate_drive]
    if {$candidate_strength <= $strength} continue
    if {$best eq "" || $candidate_strength < $best_strength ||
        ($candidate_strength == $best_strength && [get_property $candidate area] < [get_property $best area])} {
      set best $candidate
      set best_strength $candidate_strength
    }
  }
  if {$best eq ""} { return 0 }
  $inst swapMaster [[ord::get_db] findMaster [get_name $best]]
  return 1
}

set sized 0
set slow_pins [knot_slow_pins $slew_aim]
foreach entry $slow_pins {
  lassign $entry inst worst
  if {[knot_size_up $inst]} {
    incr sized
    utl::info FLW 964 [format "%s (%.1f ps at its loads) now %s" [$inst getName] $worst [[$inst getMaster] getName]]
  }
}
utl::info FLW 965 "$sized of [llength $slow_pins] drivers over $slew_aim ps sized up"

# SETUP AND HOLD
# The margins cover the change in wiring that the reroute brings. A full reroute of the closure
# run moved one repaired endpoint from +5.8 ps to -0.9 ps, so setup is repaired to 12 ps.
repair_timing -setup -setup_margin 12 -repair_tns 100 -verbose

# The constraints false-path hold from the reset pins in functional mode. The test modes time the
# same wire from pin to the first synchronizer stage with no minimum delay, so hold on it is
# repaired here to the same input delay, together with the shift paths while scan_en is released.
unset_path_exceptions -hold -from [get_ports {rst_n ring_rst_n}]
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 -verbose
set_case_analysis 0 [get_ports scan_en]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ROUTING THE CHANGED NETS
knot_eco_route eco

# The database is written ahead of the extraction, which reorders every net's wire into long
# paths. A DEF written from such a database streamed with 12 M2 shapes missing and failed DRC.
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb

knot_extract 5_4_eco
knot_report eco

# Data pins that the rerouted wires put over the sign-off limit at the slow corner. The stage
# cannot mend them without another route; the line tells the run's reader where to look.
set slow_after [knot_slow_pins 320.0]
set worst_after 0.0
foreach entry $slow_after { set worst_after [expr {max($worst_after, [lindex $entry 1])}] }
utl::info FLW 956 [format "eco: nets with a data load over 320 ps at the slow corner after the reroute: %d, worst %.1f ps" \
  [llength $slow_after] $worst_after]
foreach entry $slow_after {
  utl::warn FLW 957 [format "eco: %s drives a load at %.1f ps" [[lindex $entry 0] getName] [lindex $entry 1]]
}

set over 0
set worst 0.0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach term [knot_register_pins $net] {
    set slew [get_property [sta::find_pin [[$term getInst] getName]/CLK] slew_max]
    if {$slew > $leaf_slew_limit} { incr over }
    set worst [expr {max($worst, $slew)}]
  }
}
utl::info FLW 966 [format "eco: register clock pins over %.0f ps at the slow corner: %d, worst %.1f ps" \
  $leaf_slew_limit $over $worst]
