source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VT_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] report.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
read_sdc $::env(KNOT_SDC)

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(VT_NAME)_start.spef
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(VT_NAME)_start.spef
}
knot_report $::env(VT_NAME)_start
if {[env_var_equals VT_REPORT_ONLY 1]} { exit }

# THRESHOLD VOLTAGE SWAP
# A reroute moves setup slack by a few ps either way, so the last setup misses of a routed database
# are taken by moving cells of their paths, registers included, to SLVT. The SLVT cell has the same
# outline, pins and obstructions as its LVT and RVT twins, so the wires stay as they are. Clock tree
# buffers and gates are left alone.
set setup_aim 5.0     ;# ps, slow corner
set hold_floor 5.0    ;# ps, both corners

proc knot_slvt_master {inst} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_[LR]$} $name {_ASAP7_75t_SL} faster]} { return "" }
  set lib_cell [get_lib_cells -quiet */$faster]
  if {[llength $lib_cell] == 0 || [get_property [lindex $lib_cell 0] dont_use]} { return "" }
  return [$::db findMaster $faster]
}

proc knot_swappable {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} { return 0 }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {[$term isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 0 }
  }
  return 1
}

proc knot_worst_hold {} {
  set worst 1e9
  foreach corner [sta::scenes] {
    set worst [expr {min($worst, [sta::worst_slack_scene [sta::find_scene $corner] min] * 1e12)}]
  }
  return $worst
}

set hold_start [knot_worst_hold]
set swapped {}
for {set pass 1} {$pass <= 20} {incr pass} {
  set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -slack_max [expr {$setup_aim * 1e-12}]]
  if {[llength $paths] == 0} break
  set changed 0
  foreach path $paths {
    foreach point [get_property $path points] {
      # The database escapes the hierarchy separators and brackets that the timer prints bare.
      if {![regexp {^(.*)/[^/]+$} [get_full_name [get_property $point pin]] -> inst_name]} continue
      set inst [$block findInst [regsub -all {([/\[\]])} $inst_name {\\\1}]]
      if {$inst eq "NULL" || [dict exists $swapped [$inst getName]] || ![knot_swappable $inst]} continue
      set faster [knot_slvt_master $inst]
      if {$faster eq ""} continue
      dict set swapped [$inst getName] [[$inst getMaster] getName]
      $inst swapMaster $faster
      incr changed
    }
  }
  utl::info FLW 971 [format "vt pass %d: %d paths under %.1f ps, %d cells to SLVT" $pass [llength $paths] $setup_aim $changed]
  if {$changed == 0} break
}

# A swap that left hold under its floor is undone.
set hold_end [knot_worst_hold]
if {$hold_end < min($hold_floor, $hold_start)} {
  dict for {name master} $swapped {
    [$block findInst $name] swapMaster [$db findMaster $master]
  }
  utl::warn FLW 972 [format "vt: hold fell to %.1f ps, every swap undone" $hold_end]
  set swapped {}
}
utl::info FLW 973 "vt: [dict size $swapped] cells moved to SLVT on routed wires"

# DATA SLEW
# A routed net can leave its farthest loads just over the sign-off slew limit of 320 ps when its
# driver is already the largest of its kind (the ECO closure run: 320.5 ps at two loads of a 44-load
# net behind an INVx13 SLVT driver, at the fast corner). Such a net's loads move to the threshold
# voltage whose input pin has the least capacitance (RVT in this library: NAND2x1 B 0.924 fF against
# 0.955 LVT and 0.985 SLVT at FF), which keeps outline, pins and wires. A load moves only where its
# outputs keep slew_slack_floor of setup slack; registers, clock gates and clock buffers stay.
set slew_limit 320.0       ;# ps, the sign-off data slew limit
set slew_aim 317.0         ;# ps, nets with a load over this are treated
set slew_slack_floor 50.0  ;# ps, setup slack that a moved load must keep, slow corner

proc knot_max_load_slew {net} {
  set worst 0.0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set pin [sta::find_pin [[$term getInst] getName]/[[$term getMTerm] getName]]
    if {$pin ne "NULL"} { set worst [expr {max($worst, [get_property $pin slew_max] * 1.0)}] }
  }
  return $worst
}

proc knot_pin_cap {master_name pin_name} {
  set cap -1.0
  foreach lib_pin [get_lib_pins -quiet */$master_name/$pin_name] {
    set cap [expr {max($cap, [get_property $lib_pin capacitance])}]
  }
  return $cap
}

proc knot_least_cap_master {inst pin_name} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem]} { return "" }
  set best $name
  set best_cap [knot_pin_cap $name $pin_name]
  if {$best_cap < 0} { return "" }
  foreach flavour {R L SL} {
    set candidate $stem$flavour
    set lib_cell [get_lib_cells -quiet */$candidate]
    if {[llength $lib_cell] == 0 || [get_property [lindex $lib_cell 0] dont_use]} continue
    set cap [knot_pin_cap $candidate $pin_name]
    if {$cap >= 0 && $cap < $best_cap} {
      set best $candidate
      set best_cap $cap
    }
  }
  return $best
}

proc knot_output_slack {inst} {
  set worst 1e9
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal]} continue
    set pin [sta::find_pin [$inst getName]/[[$term getMTerm] getName]]
    if {$pin ne "NULL"} { set worst [expr {min($worst, [get_property $pin slack_max] * 1.0)}] }
  }
  return $worst
}

set slew_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  set worst [knot_max_load_slew $net]
  if {$worst > $slew_aim} { lappend slew_nets [list $net $worst] }
}
set slew_swapped {}
foreach entry $slew_nets {
  lassign $entry net before
  set moved 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set inst [$term getInst]
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {[dict exists $swapped $name] || [dict exists $slew_swapped $name]} continue
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $master_name] || ![knot_swappable $inst]} continue
    set target [knot_least_cap_master $inst [[$term getMTerm] getName]]
    if {$target eq "" || $target eq $master_name} continue
    if {[knot_output_slack $inst] < $slew_slack_floor} continue
    dict set slew_swapped $name $master_name
    $inst swapMaster [$db findMaster $target]
    incr moved
  }
  utl::info FLW 976 [format "vt: net %s, loads up to %.1f ps, %d loads moved to least input capacitance, now %.1f ps" \
    [$net getName] $before $moved [knot_max_load_slew $net]]
}
set hold_slew [knot_worst_hold]
if {[dict size $slew_swapped] > 0 && $hold_slew < min($hold_floor, $hold_start)} {
  dict for {name master} $slew_swapped {
    [$block findInst $name] swapMaster [$db findMaster $master]
  }
  utl::warn FLW 977 [format "vt: hold fell to %.1f ps, every slew swap undone" $hold_slew]
  set slew_swapped {}
}
set slew_over 0
foreach entry $slew_nets {
  if {[knot_max_load_slew [lindex $entry 0]] > $slew_limit} { incr slew_over }
}
utl::info FLW 978 "vt: [llength $slew_nets] nets with loads over $slew_aim ps, [dict size $slew_swapped] loads moved, $slew_over nets still over $slew_limit ps"
set swapped [dict merge $swapped $slew_swapped]

knot_report $::env(VT_NAME)

# WRITING
# The extraction reordered every wire of this session's database (flow/eco.tcl), so the swaps are
# made again on a fresh copy of the input, which is written.
set clean [odb::dbDatabase_create]
odb::read_db $clean $::env(VT_INPUT)
set clean_block [[$clean getChip] getBlock]
dict for {name master} $swapped {
  set inst [$clean_block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    utl::error FLW 974 "vt: $name is not a $master in $::env(VT_INPUT)"
  }
  $inst swapMaster [$clean findMaster [[[$block findInst $name] getMaster] getName]]
}
odb::write_db $clean $::env(RESULTS_DIR)/$::env(VT_NAME).odb
utl::info FLW 975 "vt: [dict size $swapped] swaps written to $::env(VT_NAME).odb from a fresh copy of the input"
