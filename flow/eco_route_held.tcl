# ROUTE WITH THE CLOCK TREE HELD
# The ECO revision's route. The requirements freeze the clock tree, so every clock net that the
# patch leaves alone keeps the base revision's wires and vias, and every other net is routed again
# along its guides, as in the base revision's ECO stage (flow/eco_route.tcl, knot_eco_route, whose
# opening and legalization steps this follows).
#
# The router neither rips up nor reroutes a net whose wire is FIXED, and it checks every spacing
# rule between such a wire and the wires that it lays beside it, as between two routed nets. Each
# held clock net keeps its pins and guides; its wire is detached from the net and kept aside, and a
# FIXED copy read back from DEF stands in its place for the route. After the route each stand-in
# is compared with the kept wire and removed, and the kept wire is attached to the net unchanged.
# A held net made special instead (an obstacle) left the router blind to corner spacing and
# end-of-line rules against it.

# Segments and vias of a routed wire: {seg layer x1 y1 x2 y2} or {via via x y}.
proc knot_wire_shapes {wire} {
  set shapes {}
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lappend shapes [list via $via {*}[$shape getViaXY]]
      } else {
        lappend shapes [list seg [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

# FIXED stand-ins for the held nets: their wires are written to DEF as FIXED, the wires are
# detached and kept, and the DEF is read back, so each net gets a FIXED copy of its wire.
# Returns what knot_unfix_nets needs.
proc knot_fix_nets {nets dir} {
  set block [ord::get_db_block]
  foreach net $nets { $net setWireType FIXED }
  set all $dir/held_all.def
  write_def $all
  foreach net $nets { $net setWireType ROUTED }
  # The NETS section's FIXED wires, without their connections and properties.
  set in [open $all r]
  set body {}
  set count 0
  set section ""
  set name ""
  set routing 0
  while {[gets $in line] >= 0} {
    if {[regexp {^NETS } $line]} { set section nets; continue }
    if {[regexp {^END NETS} $line]} { set section ""; continue }
    if {$section ne "nets"} continue
    if {[regexp {^\s*- (\S+)} $line -> net_name]} { set name $net_name; set routing 0 }
    if {[regexp {^\s*\+ ROUTED } $line]} { set routing 0 }
    if {[regexp {^\s*\+ FIXED } $line]} { set routing 1; incr count; lappend body "- $name" }
    if {!$routing} continue
    if {[regexp {^\s*\+ (USE|NONDEFAULTRULE|SOURCE|WEIGHT|PROPERTY|SHIELDNET|PATTERN)} $line]} {
      utl::error FLW 946 "net $name: $line after its FIXED wire in $all"
    }
    lappend body $line
    if {[regexp {;\s*$} $line]} { set routing 0 }
  }
  close $in
  file delete $all
  if {$count != [llength $nets]} { utl::error FLW 944 "[llength $nets] nets written as FIXED, $count read from $all" }
  set out [open $dir/held.def w]
  puts $out "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;"
  puts $out "DESIGN [$block getName] ;\nUNITS DISTANCE MICRONS [$block getDbUnitsPerMicron] ;"
  puts $out "NETS $count ;\n[join $body \n]\nEND NETS\nEND DESIGN"
  close $out

  set kept {}
  foreach net $nets {
    set wire [$net getWire]
    dict set kept [$net getName] [list $wire [knot_wire_shapes $wire]]
    $wire detach
  }
  read_def -floorplan_initialize $dir/held.def
  set differ {}
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL" || [knot_wire_shapes $wire] ne [lindex [dict get $kept [$net getName]] 1]} {
      lappend differ [$net getName]
    }
  }
  if {[llength $differ]} { utl::error FLW 945 "[llength $differ] FIXED stand-ins differ from their wires: $differ" }
  return $kept
}

# Gives each held net its kept wire again; returns the nets whose stand-in the router changed.
proc knot_unfix_nets {kept} {
  set block [ord::get_db_block]
  set moved {}
  dict for {name entry} $kept {
    lassign $entry wire shapes
    set net [$block findNet $name]
    set stand_in [$net getWire]
    if {$stand_in eq "NULL" || [knot_wire_shapes $stand_in] ne $shapes} { lappend moved $name }
    if {$stand_in ne "NULL"} { odb::dbWire_destroy $stand_in }
    $wire attach $net
    $net setWireType ROUTED
  }
  return $moved
}

proc knot_eco_route_held {name} {
  set block [ord::get_db_block]

  # Legalization, as in knot_eco_route: cells that the edits left alone are locked.
  set locked {}
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {![dict exists $::knot_before_inst $inst_name]} continue
    if {[lindex [dict get $::knot_before_inst $inst_name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose

  # Changed nets, as in knot_eco_route.
  set changed_insts 0
  set dirty {}
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $::knot_before_inst $inst_name] && [dict get $::knot_before_inst $inst_name] eq $now} continue
    incr changed_insts
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set dirty [$net getName] $net }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set net_name [$net getName]
    if {![dict exists $::knot_before_net $net_name] || [dict get $::knot_before_net $net_name] ne [knot_net_pins $net]} {
      dict set dirty $net_name $net
    }
  }
  set destroyed 0
  dict for {net_name net} $dirty {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  utl::info FLW 960 "$name: $changed_insts cells added, resized or moved, [dict size $dirty] nets changed, $destroyed wires removed"

  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_$name.rpt

  # Held clock nets
  set held_nets {}
  set clock_dirty {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "CLOCK"} continue
    if {[dict exists $dirty [$net getName]] || [$net getWire] eq "NULL"} {
      lappend clock_dirty [$net getName]
      continue
    }
    lappend held_nets $net
  }
  set clock_held [llength $held_nets]
  # With ECO_HOLD_SIGNAL_WIRES=1 every other net that the patch leaves alone keeps its wire too,
  # and only the changed nets are routed.
  set hold_signals [env_var_equals ECO_HOLD_SIGNAL_WIRES 1]
  if {$hold_signals} {
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} continue
      if {[dict exists $dirty [$net getName]]} continue
      lappend held_nets $net
    }
  }
  set held [knot_fix_nets $held_nets $::env(RESULTS_DIR)]
  utl::info FLW 941 "$name: $clock_held clock nets held with FIXED copies of their wires, [llength $clock_dirty] routed again: $clock_dirty"

  if {$hold_signals} {
    utl::info FLW 998 "$name: [expr {[dict size $held] - $clock_held}] other nets held with FIXED copies of their wires; the [dict size $dirty] changed nets are routed"
  } else {
    # Every other net is routed again along its guides.
    set cleared 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $held [$net getName]]} continue
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
    utl::info FLW 969 "$name: wires of $cleared routed nets removed for a full reroute"
  }

  set_thread_count $::env(NUM_CORES)
  set route_args {}
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  detailed_route -output_drc $::env(REPORTS_DIR)/${name}_drc.rpt -verbose 1 {*}$route_args

  set moved [knot_unfix_nets $held]
  utl::info FLW 942 "$name: [dict size $held] held nets given back their wires, [llength $moved] changed by the router"
  if {[llength $moved] > 0} {
    utl::error FLW 943 "$name: the router changed the FIXED wires of [llength $moved] held nets: $moved"
  }
  check_antennas -report_file $::env(REPORTS_DIR)/${name}_antennas.log

  set open 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr open }
  }
  utl::info FLW 968 "$name: $open nets without wires"

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}
