# Check of a written timing model against the session that wrote it.
#
# The model's clock-to-output arc of one output port, at the first load of its table, must equal
# that port's latest arrival in the session with the same load on the port, within a tolerance.
# A model whose arc does not match is deleted. Used by
# flow/timing_view.tcl after write_timing_model.

# The first value of the named table in the model's timing group of the port against the clock,
# and the first load of its index, in the model's units (ps, fF).
proc model_first_entry {liberty port clock table} {
  if {![file readable $liberty]} { error "model check: cannot read $liberty" }
  set file [open $liberty]
  set text [read $file]
  close $file
  set start [string first "pin(\"$port\")" $text]
  if {$start < 0} { error "model check: $liberty has no pin $port" }
  # The port's group ends where the next pin begins.
  set text [string range $text $start end]
  set next [string first "pin(" $text 4]
  if {$next > 0} { set text [string range $text 0 [expr {$next - 1}]] }
  if {![regexp "related_pin : \"$clock\";" $text] || ![regexp {timing_type : rising_edge;} $text]} {
    error "model check: no rising_edge arc of $port against $clock in $liberty"
  }
  set at [string first "$table\(" $text]
  if {$at < 0} { error "model check: no $table of $port in $liberty" }
  if {![regexp {index_1\("([^"]+)"\);\s*values\("([^"]+)"\)} [string range $text $at end] -> index values]} {
    error "model check: unparsed $table of $port in $liberty"
  }
  set load [string trim [lindex [split $index ,] 0]]
  set value [string trim [lindex [split $values ,] 0]]
  if {![string is double -strict $load] || ![string is double -strict $value]} {
    error "model check: unparsed table of $port in $liberty: $index / $values"
  }
  return [list $load $value]
}

# The latest arrival of the given edge at an output port, in ps, from the rising edge of clock.
proc port_arrival {port clock edge} {
  # The report, which goes to the log, makes the search find the port's arrivals.
  report_checks -${edge}_to [get_ports $port] -path_delay max -fields {cap slew}
  set vertex [lindex [[sta::get_port_pin [get_ports $port]] vertices] 0]
  set latest ""
  set paths [$vertex path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) (\S)} [$path tag] -> tag_clock clock_edge]} continue
    if {$tag_clock ne $clock || $clock_edge ne "^"} continue
    set time [expr {[$path arrival] * 1e12}]
    if {$latest eq "" || $time > $latest} { set latest $time }
  }
  $paths finish
  if {$latest eq ""} { error "model check: no arrival of $clock at $port" }
  return $latest
}

proc check_model {liberty port clock tolerance} {
  set failed 0
  foreach {table edge} {cell_rise rise cell_fall fall} {
    lassign [model_first_entry $liberty $port $clock $table] load value
    set_load $load [get_ports $port]
    set arrival [port_arrival $port $clock $edge]
    set ok [expr {abs($value - $arrival) <= $tolerance}]
    puts [format "%s model check: %s %s at %s fF: model %.2f ps, session %.2f ps" \
            [expr {$ok ? "PASS" : "FAIL"}] $port $table $load $value $arrival]
    if {!$ok} { set failed 1 }
  }
  if {$failed} {
    file delete $liberty
    error "model check: $liberty does not match its session at $port; deleted"
  }
}
