# An input that cannot be read, or a loop that cannot be found or timed, stops the report with
# status 2, so that a loop left unmeasured never passes.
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
  if {[file size $path] == 0} { stop "$path is empty" }
  return $path
}

# LIBRARIES, DATABASE AND PARASITICS
# Setup of the loop is timed at the slow corner alone. The ring clock has no common period with
# clk, and its crossings carry maximum delays, so that warning is dropped.
suppress_message STA 1010
foreach lib [input SLOW_LIB_FILES] { read_liberty [readable $lib] }
read_db [readable [input ODB]]
set ::clock_tree_built 1
read_sdc [readable [input SDC]]
set_propagated_clock [all_clocks]
read_spef [readable [input SPEF]]

# LOOP REGISTERS
# Label choice of both pixels, both merges into the table and the bypass of the held upper roots,
# by their names in the labeler's RTL. Bit indices and the cell suffix of synthesis may follow.
set labeler u_labeler
set loop_names {
  "label choice" {select0_left select0_up_left select0_up select0_up_right open0
                  select1_left select1_up_left select1_up select1_up_right open1
                  next_free table_full out_field0 out_field1}
  "merge"        {merge0 merge1 root}
  "bypass"       {upper_root raw_a raw_b previous_merge0 previous_merge1
                  previous_loser0 previous_loser1}
}

set registers {}
foreach register [all_registers -cells] {
  set full_name [string map {\\ ""} [get_full_name $register]]
  if {[regexp "^$labeler\[./\](\\w+)(\\\[\\d+\\\])*(\\$.*)?\$" $full_name -> name]} {
    dict lappend registers $name $register
  }
}

set loop {}
set missing {}
foreach {group names} $loop_names {
  foreach name $names {
    if {![dict exists $registers $name]} {
      lappend missing $name
      continue
    }
    set found($name) [dict get $registers $name]
    lappend loop {*}$found($name)
  }
}
if {[llength $missing]} { stop "no register of $labeler matches [join $missing {, }]" }
puts "INFO [llength $loop] loop registers under $labeler"

# Paths end at the D pins. The func constraints hold scan_en low but still time the SI pins, and
# those shift paths are not part of the loop.
set data_pins [get_pins -of_objects $loop -filter "name == D"]
set clock_pins [get_pins -of_objects $loop -filter "is_register_clock"]
if {[llength $data_pins] != [llength $loop] || [llength $clock_pins] != [llength $loop]} {
  stop "[llength $loop] loop registers have [llength $data_pins] D pins and [llength $clock_pins] clock pins"
}

# LOOP SLACK
# The search for the worst path also finds the clock arrivals that the check below reads.
proc worst {from to} {
  set ends [find_timing_paths -from $from -to $to -path_delay max -sort_by_slack -group_path_count 1]
  if {[llength $ends] == 0} { return {} }
  set end [lindex $ends 0]
  return [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]]]
}

set figure [worst $loop $data_pins]
if {$figure eq ""} { stop "no timed path runs between the loop registers" }
lassign $figure loop_slack loop_start loop_end

# PARASITICS ON THE LOOP
# Every driver in the data cones of the loop registers and on their clock paths must carry
# parasitics from the SPEF. A net that has the name of an instance is read as that instance's
# pin, so it stays unannotated and its sinks are clocked early. The report escapes the dividers
# in flattened names and get_full_name does not, so both are compared without backslashes.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  stop "report_parasitic_annotation gave no count: $annotation"
}
set bare {}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (.*)\.$} $line -> section]} continue
  if {[regexp {^ (\S+)$} $line -> driver]} { dict set bare [string map {\\ ""} $driver] $section }
}

set checked [dict create]
foreach pin [get_fanin -to $data_pins -flat] {
  dict set checked [string map {\\ ""} [get_full_name $pin]] data
}
foreach pin $clock_pins {
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  if {![$paths has_next]} { stop "no clock arrives at [get_full_name $pin]" }
  while {[$paths has_next]} {
    foreach step [[$paths next] pins] { dict set checked [string map {\\ ""} [get_full_name $step]] clock }
  }
  $paths finish
}

set unannotated {}
dict for {name kind} $checked {
  if {[dict exists $bare $name]} { lappend unannotated "$name ($kind, [dict get $bare $name])" }
}
if {[llength $unannotated]} {
  foreach line [lrange $unannotated 0 4] { puts "INFO unannotated $line" }
  stop "[llength $unannotated] drivers on the loop have no or partial parasitics"
}
puts "INFO [dict size $checked] pins on the loop's data cones and clock paths, every driver annotated"

# REGISTERS BY NAME
puts [format "\n%-14s %-18s %5s %10s  %s" Group Register Bits "Slack ps" "From"]
foreach {group names} $loop_names {
  foreach name $names {
    set figure [worst $loop [get_pins -of_objects $found($name) -filter "name == D"]]
    if {$figure eq ""} {
      puts [format "%-14s %-18s %5d %10s" $group $name [llength $found($name)] "no path"]
      continue
    }
    lassign $figure slack start
    puts [format "%-14s %-18s %5d %+10.1f  %s" $group $name [llength $found($name)] $slack $start]
  }
}
puts ""

# PATH REPORT
report_checks -from $loop -to $data_pins -path_delay max -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1

set period [get_property [get_clocks clk] period]
set detail [format "worst setup slack %+.1f ps at a %.0f ps clock, from %s to %s" \
  $loop_slack $period $loop_start $loop_end]
if {$loop_slack < 0} {
  puts "FAIL label_loop: $detail"
  exit 1
}
puts "PASS label_loop: $detail"
