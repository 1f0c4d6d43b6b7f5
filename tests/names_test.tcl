# Names made by the flow scripts: a clash with an instance or a net must stop the script.
source flow/names.tcl
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
read_lef $platform/asap7sc7p5t_28_L_1x_220121a.lef
set chip [odb::dbChip_create [ord::get_db] [ord::get_db_tech]]
set block [odb::dbBlock_create $chip names_test]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

set failures {}
knot_create_inst $master clock_leaf_0
knot_create_net clock_leaf_0_net

# CLASHES
foreach {kind name} {net clock_leaf_0 inst clock_leaf_0_net inst clock_leaf_0 net clock_leaf_0_net} {
  set command [expr {$kind eq "net" ? [list knot_create_net $name] : [list knot_create_inst $master $name]}]
  if {![catch $command]} { lappend failures "$kind $name was made over an existing name" }
}

# FRESH NAMES
if {[catch {knot_create_net clock_leaf_1_net} message]} { lappend failures "fresh net refused: $message" }

if {[llength $failures]} {
  puts "FAIL names: [join $failures {; }]"
  exit 1
}
puts "PASS names: four clashing names refused, a fresh one made"
