# Check of a written timing model against the session that wrote it.
#
# The model's clock-to-output arc of one output port, at the first load of its table above the
# port's pin capacitance, must equal that port's latest arrival in the session with the rest of
# that load outside the block, within a tolerance. A model whose arc does not match is deleted.
# Used by flow/timing_view.tcl after write_timing_model.

# The port's group in the model: from its pin( to the next pin(.
proc model_pin_group {liberty port} {
  if {![file readable $liberty]} { error "model check: cannot read $liberty" }
  set file [open $liberty]
  set text [read $file]
  close $file
  set start [string first "pin(\"$port\")" $text]
  if {$start < 0} { error "model check: $liberty has no pin $port" }
  set text [string range $text $start end]
  set next [string first "pin(" $text 4]
  if {$next > 0} { set text [string range $text 0 [expr {$next - 1}]] }
  return $text
}

# The port's pin capacitance in the model (fF): the wire of the block's port net, which the top
# adds to the load that it gives the port.
proc model_pin_capacitance {liberty port} {
  set text [model_pin_group $liberty $port]
  if {![regexp {\n\s*capacitance : ([^;]+);} $text -> cap] || ![string is double -strict [string trim $cap]]} {
    error "model check: no capacitance of $port in $liberty"
  }
  return [string trim $cap]
}

# The named table of the port's rising-edge arc against the clock: its load index and values, in
# the model's units (fF, ps).
proc model_table {liberty port clock table} {
  set text [model_pin_group $liberty $port]
  if {![regexp "related_pin : \"$clock\";" $text] || ![regexp {timing_type : rising_edge;} $text]} {
    error "model check: no rising_edge arc of $port against $clock in $liberty"
  }
  set at [string first "$table\(" $text]
  if {$at < 0} { error "model check: no $table of $port in $liberty" }
  if {![regexp {index_1\("([^"]+)"\);\s*values\("([^"]+)"\)} [string range $text $at end] -> index values]} {
    error "model check: unparsed $table of $port in $liberty"
  }
  set loads [lmap item [split $index ,] { string trim $item }]
  set delays [lmap item [split $values ,] { string trim $item }]
  if {[llength $loads] != [llength $delays]} { error "model check: $table of $port in $liberty: [llength $loads] loads, [llength $delays] values" }
  foreach item [concat $loads $delays] {
    if {![string is double -strict $item]} { error "model check: unparsed table of $port in $liberty: $index / $values" }
  }
  return [list $loads $delays]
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

# The top counts the port's pin capacitance into the load, so a table entry at load L stands for
# the port net's wire plus L - capacitance outside the block. The session sets that outside load
# on the port and reads the parasitics again: OpenSTA keeps the reduced parasitics of a net once
# its delays are found, so a set_load alone left the arrival of the first load in place.
proc check_model {liberty port clock tolerance spef} {
  set failed 0
  set cap [model_pin_capacitance $liberty $port]
  foreach {table edge} {cell_rise rise cell_fall fall} {
    lassign [model_table $liberty $port $clock $table] loads delays
    set entry -1
    foreach load $loads {
      incr entry
      if {$load > $cap} break
    }
    set load [lindex $loads $entry]
    if {$load <= $cap} { error "model check: no load of $port's $table in $liberty above its capacitance $cap fF" }
    set value [lindex $delays $entry]
    set outside [expr {$load - $cap}]
    set_load $outside [get_ports $port]
    read_spef $spef
    set arrival [port_arrival $port $clock $edge]
    set ok [expr {abs($value - $arrival) <= $tolerance}]
    puts [format "%s model check: %s %s at %s fF (%.4f fF outside, %s fF port wire): model %.2f ps, session %.2f ps" \
            [expr {$ok ? "PASS" : "FAIL"}] $port $table $load $outside $cap $value $arrival]
    if {!$ok} { set failed 1 }
  }
  if {$failed} {
    file delete $liberty
    error "model check: $liberty does not match its session at $port; deleted"
  }
}
