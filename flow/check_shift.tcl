foreach lib $::env(SLOW_LIB_FILES) { read_liberty $lib }
read_db $::env(ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set sdc [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : "constraints/shift.sdc"}]
sta::redirect_string_begin
set code [catch { read_sdc $sdc } result]
set messages [sta::redirect_string_end]
puts $messages
if {$code} { utl::error FLW 952 "$sdc cannot be read: $result" }
set failures {}
if {[regexp -all -line {not found} $messages]} { lappend failures "names in $sdc match nothing" }

# PORT BUDGETS
# Every scan port carries its shift budget on the clock of its chain.
with_output_to_variable unbudgeted { check_setup -verbose -no_input_delay -no_output_delay }
puts $unbudgeted
set scan_ports [get_ports {scan_en scan_mode scan_in[*] scan_out[*]}]
if {[llength $scan_ports] != 42} { lappend failures "[llength $scan_ports] scan ports, expected 42" }
foreach port $scan_ports {
  set name [get_full_name $port]
  if {[regexp -line "^\\s*[string map {[ \\[ ] \\]} $name]\\s*$" $unbudgeted]} {
    lappend failures "$name has no shift budget"
  }
}

# A search frees the paths of the one before, so each slack is read at once.
proc worst_slack {args} {
  set paths [find_timing_paths {*}$args]
  if {[llength $paths] == 0} { return "" }
  return [get_property [lindex $paths 0] slack]
}

# CHAIN ENDS
# OpenSTA passes no edge through a clock gate whose test enable is held at 1. The shift mode
# leaves scan_en free, so every flop is clocked as the mode reads; the chain ends are also timed
# with any case analysis on scan_en lifted, as the flow's repair sees them.
proc chain_ends {label} {
  set untimed 0
  set worst_setup 1e9
  set worst_hold 1e9
  for {set index 0} {$index < 20} {incr index} {
    foreach {direction port} [list -from "scan_in\[$index\]" -to "scan_out\[$index\]"] {
      set setup [worst_slack $direction [get_ports $port] -path_delay max]
      set hold [worst_slack $direction [get_ports $port] -path_delay min]
      if {$setup eq "" || $hold eq ""} {
        incr untimed
        continue
      }
      set worst_setup [expr {min($worst_setup, $setup)}]
      set worst_hold [expr {min($worst_hold, $hold)}]
    }
  }
  puts [format "INFO %s: %d of 40 scan port paths untimed, worst setup %s ps, worst hold %s ps" $label $untimed \
    [expr {$worst_setup < 1e9 ? [format %.1f $worst_setup] : "none"}] [expr {$worst_hold < 1e9 ? [format %.1f $worst_hold] : "none"}]]
  return [list $untimed $worst_setup]
}

proc unconstrained_count {} {
  with_output_to_variable report { check_setup -unconstrained_endpoints }
  if {[regexp {There (?:is|are) (\d+) unconstrained endpoint} $report -> count]} { return $count }
  return 0
}

chain_ends "shift as read"
puts "INFO shift as read: [unconstrained_count] unconstrained endpoints"

# SCAN ENABLE
# The wire from scan_en to every scan-enable pin is timed on the test clock, as the mode reads.
set enable_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == SE"]
set enable_pins [concat $enable_pins [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == SE"]]
set worst_enable 1e9
set timed_enables {}
foreach path [find_timing_paths -from [get_ports scan_en] -to $enable_pins -path_delay max \
    -group_path_count 1000000 -endpoint_path_count 1] {
  dict set timed_enables [get_full_name [get_property $path endpoint]] 1
  set worst_enable [expr {min($worst_enable, [get_property $path slack])}]
}
set untimed_enables [expr {[llength $enable_pins] - [dict size $timed_enables]}]
puts [format "INFO scan_en: %d scan-enable pins, %d untimed, worst setup %s ps" [llength $enable_pins] $untimed_enables \
  [expr {$worst_enable < 1e9 ? [format %.1f $worst_enable] : "none"}]]
if {![llength $enable_pins]} { lappend failures "no scan-enable pins found" }
if {$untimed_enables} { lappend failures "$untimed_enables scan-enable pins untimed from scan_en" }
if {$worst_enable < 0} { lappend failures "scan_en setup slack [format %.1f $worst_enable] ps" }

unset_case_analysis [get_ports scan_en]
lassign [chain_ends "shift, scan_en released"] untimed worst_setup
set unconstrained [unconstrained_count]
puts "INFO shift, scan_en released: $unconstrained unconstrained endpoints"
if {$untimed} { lappend failures "$untimed scan port paths untimed with every flop clocked" }
if {$worst_setup < 0} { lappend failures "scan port setup slack [format %.1f $worst_setup] ps" }

# SHIFT PATHS
set shift_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == SI"]
set setup [worst_slack -to $shift_inputs -path_delay max]
set hold [worst_slack -to $shift_inputs -path_delay min]
if {$setup eq "" || $hold eq ""} {
  lappend failures "no timed path into [llength $shift_inputs] SI pins"
} else {
  puts [format "INFO %d SI pins, worst setup %.1f ps, worst hold %.1f ps" [llength $shift_inputs] $setup $hold]
  report_checks -to $shift_inputs -path_delay min -format full_clock -digits 1
}
with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
set loose_si [regexp -all -line {/SI$} $report]
if {$unconstrained} {
  puts [string trim $report]
  lappend failures "$unconstrained endpoints unconstrained with every flop clocked, $loose_si of them SI pins"
}

if {[llength $failures]} {
  utl::error FLW 950 "shift constraints: [join $failures {; }]"
}
utl::info FLW 951 "shift constraints hold every scan port and shift path"
