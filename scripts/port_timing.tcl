# One corner in each session, as for the timing views.
set corner $::env(PORT_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty $lib }
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
read_spef $::env(SPEF)

# WORST PATH AT EACH SIDE
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set rows {}
foreach {name side kind} {input_setup from max output_setup to max input_hold from min output_hold to min} {
  set ports [expr {$side eq "from" ? $inputs : $outputs}]
  # The paths come by path group, so the worst of them is picked here.
  set paths [find_timing_paths -$side $ports -path_delay $kind -group_path_count 1000 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    error "no $kind path $side the ports at $corner"
  }
  set path [lindex $paths 0]
  foreach candidate $paths {
    if {[get_property $candidate slack] < [get_property $path slack]} { set path $candidate }
  }
  if {$side eq "from"} {
    set port [get_full_name [get_property $path startpoint]]
  } else {
    set port [get_full_name [get_property $path endpoint]]
  }
  set slack [get_property $path slack]
  puts [format "PORT %s %s %.1f ps %s" $corner $name $slack $port]
}
