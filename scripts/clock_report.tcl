source [file join [file dirname [info script]] .. flow setup.tcl]

set insertion_limit 350.0   ;# ps, every clock at every corner
set skew_limit 80.0         ;# ps, over every sink of a clock, macro pins included
set lead_limit 40.0         ;# ps, an SRAM clock pin ahead of the registers in its channel
set clocks {clk ring_clk}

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

# An input that cannot be read stops the report with status 2, so that a clock left unmeasured
# never passes.
proc stop {message} {
  puts "ERROR $message"
  exit 2
}

proc input {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { stop "$name is not set" }
  return $::env($name)
}

proc readable {path} {
  if {![file readable $path]} { stop "cannot read $path" }
  return $path
}

# LIBRARIES, DATABASE AND PARASITICS
# Corners and their libraries come from the flow's settings. Each corner takes its own SPEF.
set corners [input CORNERS]
define_corners {*}$corners
foreach corner $corners {
  set key [string toupper $corner]
  foreach lib [input ${key}_LIB_FILES] { read_liberty -corner $corner [readable $lib] }
}
read_db [readable [input ODB]]
set ::clock_tree_built 1
read_sdc [readable [input SDC]]
foreach corner $corners {
  read_spef -corner $corner [readable [input [string toupper $corner]_SPEF]]
}

set block [ord::get_db_block]
if {$block eq "NULL"} { stop "no block in $::env(ODB)" }

# Every loaded net of the clock network must carry parasitics from the SPEF, or the figures are
# not the layout's. Other unannotated drivers, such as scan ports before stitching, are left to
# sign-off, and so are drivers with no load, such as the tree's dummy loads.
set sources {}
foreach clock $clocks {
  if {[get_clocks -quiet $clock] eq ""} { stop "the SDC defines no clock $clock" }
  foreach source [get_property [get_clocks $clock] sources] { lappend sources [get_full_name $source] }
}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  stop "report_parasitic_annotation gave no count: $annotation"
}
set section ""
set bare {}
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (.*)\.$} $line -> section]} continue
  set name [string trim $line]
  if {$section ne "unannotated drivers" || $name eq ""} continue
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    if {[get_ports -quiet $name] eq ""} { stop "report_parasitic_annotation names $name, which is neither a pin nor a port" }
    if {$name in $sources} { lappend bare $name }
    continue
  }
  if {[get_property $driver clocks] eq ""} continue
  set net [[sta::sta_to_db_pin $driver] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend bare $name }
}
if {[llength $bare]} { stop "[llength $bare] clock drivers have no parasitics in the SPEF, first [lindex $bare 0]" }

# SINK ARRIVALS
# The arrival of the rising clock edge at each sink, in ps, for each corner. Early and late
# arrivals carry the SDC's 5% derates in opposite directions, so their mean is the nominal latency.
proc arrivals {pin clock} {
  set times {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) (\S) \(clock (\w+)\)} [$path tag] -> corner tag_clock edge kind]} continue
      if {$tag_clock ne $clock || $edge ne "^"} continue
      if {$kind ne "prop"} { stop "$clock is not propagated at [get_full_name $pin]" }
      dict lappend times $corner [expr {[$path arrival] * 1e12}]
    }
    $paths finish
  }
  set nominal {}
  foreach corner $::corners {
    if {![dict exists $times $corner]} { stop "no rising $clock arrival at [get_full_name $pin] at $corner" }
    set values [dict get $times $corner]
    dict set nominal $corner [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
  }
  return $nominal
}

proc mean {values} {
  return [expr {[tcl::mathfunc::double [tcl::mathop::+ {*}$values]] / [llength $values]}]
}

# Register clock pins, then each macro's clocked pins, which all_registers may leave out.
array set arrival {}
array set sinks {}
foreach clock $clocks {
  set pins [all_registers -clock $clock -clock_pins]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
      if {$clock in [lmap found [get_property $pin clocks] { get_property $found name }]} { lappend pins $pin }
    }
  }
  set sinks($clock) {}
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[info exists seen($name)]} continue
    set seen($name) 1
    lappend sinks($clock) $name
    set arrival($clock,$name) [arrivals $pin $clock]
    set sink_pin($name) $pin
  }
  if {[llength $sinks($clock)] == 0} { stop "$clock reaches no sink" }
  set macro_pins 0
  foreach name $sinks($clock) {
    if {[[[[sta::sta_to_db_pin $sink_pin($name)] getInst] getMaster] isBlock]} { incr macro_pins }
  }
  puts "INFO $clock: [llength $sinks($clock)] sinks, $macro_pins of them macro clock pins"
}

# INSERTION DELAY AND SKEW
puts [format "%-9s %-6s %7s %9s %9s %9s %9s" Clock Corner Sinks "Min ps" "Mean ps" "Max ps" "Skew ps"]
foreach clock $clocks {
  foreach corner $corners {
    set times [lmap name $sinks($clock) { dict get $arrival($clock,$name) $corner }]
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    set figures($clock,$corner) [list [llength $times] $earliest [mean $times] $latest [expr {$latest - $earliest}]]
    puts [format "%-9s %-6s %7d %9.1f %9.1f %9.1f %9.1f" $clock $corner {*}$figures($clock,$corner)]
  }
}
puts ""

foreach clock $clocks {
  foreach corner $corners {
    lassign $figures($clock,$corner) count earliest average latest skew
    set late_sink ""
    foreach name $sinks($clock) {
      if {[dict get $arrival($clock,$name) $corner] == $latest} { set late_sink $name; break }
    }
    verdict [expr {$latest <= $insertion_limit}] clock_insertion \
      [format "%s at %s: %.1f ps at %s, limit %.0f ps" $clock $corner $latest $late_sink $insertion_limit]
    verdict [expr {$skew <= $skew_limit}] clock_skew \
      [format "%s at %s: %.1f ps over %d sinks, limit %.0f ps" $clock $corner $skew $count $skew_limit]
  }
}

# SRAM CLOCK LEAD
# Each SRAM is compared with the registers in the channel that its pins face, alongside the macro.
# A positive lead means the SRAM is clocked first.
proc pin_side {inst} {
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set sum 0
  set count 0
  foreach term [$inst getITerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set pin_box [$term getBBox]
    incr sum [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - $middle}]
    incr count
  }
  if {$count == 0} { stop "[$inst getName] has no signal pins" }
  return [expr {$sum < 0 ? "west" : "east"}]
}

set channel [expr {round($::knot(channel) * 1000)}]
set register_sites {}
foreach name $sinks(clk) {
  set term [sta::sta_to_db_pin $sink_pin($name)]
  set inst [$term getInst]
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend register_sites [list $name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

puts [format "\n%-52s %-6s %9s %9s %9s %5s" "SRAM" Corner "SRAM ps" "Regs ps" "Lead ps" Regs]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set macro_sink ""
  foreach name $sinks(clk) {
    if {[[[sta::sta_to_db_pin $sink_pin($name)] getInst] getName] eq [$inst getName]} { set macro_sink $name }
  }
  set label [string map {\\ ""} [$inst getName]]
  if {$macro_sink eq ""} { verdict 0 sram_clock_lead "$label has no clk arrival"; continue }

  set box [$inst getBBox]
  if {[pin_side $inst] eq "west"} {
    set left [expr {[$box xMin] - $channel}]
    set right [$box xMin]
  } else {
    set left [$box xMax]
    set right [expr {[$box xMax] + $channel}]
  }
  set neighbours {}
  foreach site $register_sites {
    lassign $site name x y
    if {$x >= $left && $x < $right && $y >= [$box yMin] && $y < [$box yMax]} { lappend neighbours $name }
  }
  if {[llength $neighbours] == 0} { verdict 0 sram_clock_lead "$label has no clk register in its channel"; continue }

  foreach corner $corners {
    set own [dict get $arrival(clk,$macro_sink) $corner]
    set around [mean [lmap name $neighbours { dict get $arrival(clk,$name) $corner }]]
    set lead [expr {$around - $own}]
    lappend leads($corner) [list $lead $label]
    puts [format "%-52s %-6s %9.1f %9.1f %9.1f %5d" $label $corner $own $around $lead [llength $neighbours]]
  }
}
puts ""
foreach corner $corners {
  if {![info exists leads($corner)]} continue
  set ordered [lsort -real -index 0 $leads($corner)]
  lassign [lindex $ordered end] lead label
  lassign [lindex $ordered 0] lag late_label
  verdict [expr {$lead <= $lead_limit}] sram_clock_lead \
    [format "at %s: largest lead %.1f ps at %s, limit %.0f ps (largest lag %.1f ps at %s)" \
      $corner $lead $label $lead_limit [expr {-$lag}] $late_label]
}

puts "$passed passed, $failed failed"
if {$failed} { exit 1 }
