# NEW OBJECTS
# A Verilog module has one name space for instances and nets, and the final netlist keeps both as
# written. A net named like an instance stopped Yosys on that netlist, and its parasitics went
# unread in sign-off's extraction, so every name that a flow script makes is checked against both
# before it is made.
proc knot_check_name {name} {
  set block [ord::get_db_block]
  if {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} {
    utl::error FLW 970 "name $name is already used by an instance or a net"
  }
}

proc knot_create_inst {master name} {
  knot_check_name $name
  return [odb::dbInst_create [ord::get_db_block] $master $name]
}

proc knot_create_net {name} {
  knot_check_name $name
  return [odb::dbNet_create [ord::get_db_block] $name]
}
