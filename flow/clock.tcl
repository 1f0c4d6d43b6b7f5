# CLOCK WIRES
# The trunk runs on M5 and M6, and the platform's clock estimate (51 ohm/um) is far above M5's 19.
set_wire_rc -clock -layer M5

# CLOCK ROOT
# The constraints drive every input, clk too, with BUFx2_ASAP7_75t_R. Left to drive the wire to
# the first tree buffer in the middle of the core, it took 90 ps at SS, so a strong LVT buffer
# right inside the pin takes over all loads of the port.
set block [ord::get_db_block]
set core [$block getCoreArea]
set port_net [[$block findBTerm clk] getNet]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set root [odb::dbInst_create $block $root_master clock_root_buffer]
set root_net [odb::dbNet_create $block clock_root]
$root_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $root_net
$root setLocation [expr {[$port_box xMin] - [$root_master getWidth] / 2}] [expr {[$core yMax] - [$root_master getHeight]}]
$root setPlacementStatus PLACED

# CLOCK GATES
# Every unit gate drives a branch of several hundred registers from a trunk tap. The wrapper's
# ICGx2_ASAP7_75t_R would miss the clock slew limit there, so each becomes the LVT ICGx4 of the
# same pins before the tree is built. Timing repair never makes this swap, because ICG* is in
# DONT_USE_CELLS and the resizer leaves clock-network cells alone.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
utl::info FLW 940 "$gates clock gates swapped to ICGx4_ASAP7_75t_L"

# SRAM CLOCK PINS
# The tree builder would put the macros on a macro tree of their own, clocked well before their
# registers. Their clock pins come off the tree here, and clocked.tcl hangs each one on its branch
# again. The branch's net is kept on the macro as a property for that step.
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm clk]
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 941 "macro [$inst getName] has no clock"
  }
  odb::dbStringProperty_create $inst knot_clock_net [$net getName]
  $clock_pin disconnect
  incr macros
}
utl::info FLW 942 "$macros macro clock pins taken off the tree"
