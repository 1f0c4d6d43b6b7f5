# Stage report: slack at each corner, clock arrivals at every sink, the worst paths.
# The flow runs with SKIP_REPORT_METRICS, so this is the only timing summary in the stage logs.

# Rise arrival of a clock at a sink pin, in ps, as {corner ps}: the mean of early and late.
proc knot_clock_arrival {pin clock} {
  sta::worst_slack_cmd max
  set times {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner name]} continue
      if {$name ne $clock} continue
      dict lappend times $corner [expr {[$path arrival] * 1e12}]
    }
    $paths finish
  }
  set arrival {}
  dict for {corner values} $times {
    dict set arrival $corner [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
  }
  return $arrival
}

# Clock pins of the registers and macros of a clock, clock gates left out.
proc knot_clock_sinks {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} { lappend pins $pin }
  }
  foreach macro [get_cells -hierarchical * -filter "ref_name == fakeram_256x128"] {
    foreach pin [get_pins -of_objects $macro] {
      if {[get_property $pin lib_pin_name] eq "clk"} { lappend pins $pin }
    }
  }
  return $pins
}

proc knot_report {stage} {
  sta::worst_slack_cmd max

  # SLACK BY CORNER
  foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    utl::info FLW 950 [format "%s %s: setup WNS %.1f ps, TNS %.1f ns, hold WNS %.1f ps" $stage $corner \
      [expr {min(0, [sta::worst_slack_scene $scene max]) * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators

  # CLOCK ARRIVALS
  # Insertion delay and skew over every sink of each clock, macro clock pins included.
  foreach clock {clk ring_clk} {
    set times {}
    foreach pin [knot_clock_sinks $clock] {
      dict for {corner time} [knot_clock_arrival $pin $clock] { dict lappend times $corner $time }
    }
    dict for {corner values} $times {
      set early [tcl::mathfunc::min {*}$values]
      set late [tcl::mathfunc::max {*}$values]
      utl::info FLW 951 [format "%s %s %s: %d sinks, insertion %.1f to %.1f ps, skew %.1f ps" $stage $clock $corner \
        [llength $values] $early $late [expr {$late - $early}]]
    }
  }
  report_clock_skew -setup
  report_clock_skew -hold

  # WORST PATHS
  report_checks -path_delay max -group_path_count 20 -format end
  report_checks -path_delay min -group_path_count 10 -format end
  report_checks -path_delay max -format full_clock_expanded -fields {fanout capacitance slew}
}
