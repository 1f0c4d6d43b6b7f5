source [file join [file dirname [info script]] report.tcl]

# INCREMENTAL ROUTES
estimate_parasitics -global_routing
global_route -start_incremental

# CLOCK BALANCE ON GLOBAL ROUTES
# The tree was balanced on placement wires, and on its global routes the skew of clk at SS grew
# from 60 to 97 ps. The tap pads and the SRAM branch pads are set again on the routes. The target
# is the earliest that the latest tap can reach with its own pads taken out.
source [file join [file dirname [info script]] names.tcl]
source [file join [file dirname [info script]] balance.tcl]
global block pads clock_taps clock_target pad_count pad_steps tap_times branch_pads pad_step
set block [ord::get_db_block]
set ::knot_estimate -global_routing
set_propagated_clock [all_clocks]
read_pads
set clock_taps [lsort -dictionary [lmap inst [$block getInsts] {
  if {![regexp {^clock_tap_\d+$} [$inst getName]]} continue
  set inst
}]]
set pad_count {}
set pad_steps {}
set tap_times {}
set clock_target 0.0
foreach tap $clock_taps {
  set name [$tap getName]
  set count [expr {[dict exists $pads $name] ? [llength [dict get $pads $name]] : 0}]
  dict set pad_count $name $count
  dict set tap_times $name [tap_arrival $tap]
  set clock_target [expr {max($clock_target, [dict get $tap_times $name] - $count * $pad_step)}]
}
set branch_pads 0
balance_taps 2 routes

set sram_aim 20.0                  ;# ps ahead of the earliest register at the pins
set sram_drivers [lmap inst [$block getInsts] {
  if {![regexp {^clock_sram_.*_\d+$} [$inst getName]] || [string match *_pad_* [$inst getName]]} continue
  set inst
}]
foreach round {1 2} {
  foreach driver $sram_drivers {
    set leads {}
    foreach term [[[$driver findITerm Y] getNet] getITerms] {
      if {[$term isOutputSignal]} continue
      foreach load [[[[$term getInst] findITerm Y] getNet] getITerms] {
        set macro [$load getInst]
        if {![[$macro getMaster] isBlock]} continue
        set earliest [lindex [macro_registers $macro] 0]
        set arrival [knot_clock_arrival [sta::find_pin [$macro getName]/clk] clk]
        foreach corner {slow fast} { lappend leads [expr {[dict get $earliest $corner] - [dict get $arrival $corner]}] }
      }
    }
    if {![llength $leads]} continue
    set middle [expr {([tcl::mathfunc::max {*}$leads] + [tcl::mathfunc::min {*}$leads]) / 2}]
    set have [expr {[dict exists $pads [$driver getName]] ? [llength [dict get $pads [$driver getName]]] : 0}]
    set needed [expr {max(0, $have + int(round(($middle - $sram_aim) / $pad_step)))}]
    if {$needed != $have} { set_pad $driver $needed }
    utl::info FLW 953 [format "%s round %d: leads %.1f to %.1f ps, pads %d to %d" [$driver getName] $round \
      [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] $have $needed]
  }
  estimate_parasitics -global_routing
}

# ROUTED MARGINS
# The first clean run lost 14 ps of setup and 4 ps of hold from global to detailed route, and put
# one data pin over the sign-off slew limit of 320 ps, so global route repairs to margins that cover
# them. The slew limit is set on the design for this repair alone.
set_max_transition 320 [current_design]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 15 -repair_tns 100 -verbose

# The constraints false-path hold from the reset pins in functional mode. The test modes time the
# same wire from pin to the first synchronizer stage with no minimum delay, so its hold is repaired
# here to that input delay, with the exception lifted for this repair alone.
unset_path_exceptions -hold -from [get_ports {rst_n ring_rst_n}]
repair_timing -hold -hold_margin 15 -setup_margin 0 -verbose
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_margins.rpt

# ANTENNAS
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

estimate_parasitics -global_routing
knot_report grt
