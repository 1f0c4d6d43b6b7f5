set knot_flow_dir [file dirname [file normalize [info script]]]

# OPENING THE ROUTED DATABASE
# The pin lists, placement and wires of the database as loaded are recorded, so that the changed
# nets can be found after the edits and the untouched ones checked after the route.
proc knot_net_pins {net} {
  return [lsort [lmap term [$net getITerms] { list [[$term getInst] getName] [[$term getMTerm] getName] }]]
}

proc knot_wire_shape {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  return [list [$wire count] [$wire length]]
}

proc knot_eco_open {} {
  set block [ord::get_db_block]
  set ::knot_before_inst {}
  foreach inst [$block getInsts] {
    dict set ::knot_before_inst [$inst getName] \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set ::knot_before_net {}
  set ::knot_before_wire {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set ::knot_before_net [$net getName] [knot_net_pins $net]
    dict set ::knot_before_wire [$net getName] [knot_wire_shape $net]
  }

  # Fillers would stop the legalizer from placing new and resized cells.
  remove_fillers
  source $::knot_flow_dir/layers.tcl
  global_route -start_incremental
}

# ROUTING THE CHANGED NETS
proc knot_eco_route {name} {
  set block [ord::get_db_block]

  # Legalization
  # Cells that the edits left alone are locked, so that only new and resized cells move.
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

  # Changed nets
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

  # Full reroute
  # With ECO_FULL_ROUTE set, every net loses its wires and is routed again along its guides, as a
  # detailed route from global route would. On the closure run's repair the route of the changed
  # nets alone reached a million violations at a fifth of its first iteration. ECO_KEEP_CLOCK_WIRES
  # keeps the wires of unchanged clock nets, without their guides. On the base of commit 477abe5 the
  # router then left 41 of the 847 kept clock nets broken and stopped (DRT-0206), so it is off.
  set clock_kept {}
  foreach net [$block getNets] {
    if {![env_var_equals ECO_KEEP_CLOCK_WIRES 1]} break
    if {[$net isSpecial] || [$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
    if {[dict exists $dirty [$net getName]]} continue
    dict set clock_kept [$net getName] [knot_wire_shape $net]
  }
  if {[env_var_equals ECO_FULL_ROUTE 1]} {
    set cleared 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $clock_kept [$net getName]]} continue
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
    utl::info FLW 969 "$name: wires of $cleared routed nets removed for a full reroute, [dict size $clock_kept] clock nets kept"
  }

  # Guides of kept nets
  # The database still holds the stage's guides for every net. The router assigns tracks along
  # each guide and adds those wires to its net, and in its first three iterations it leaves nets
  # that were loaded with wires alone, so each kept net would carry a second, unconnected copy of
  # its route. On the full design that gave over a million violations in the first iteration.
  # Only the changed nets keep their guides, and the others get theirs back after the route.
  set kept_guides {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [llength [$net getGuides]] == 0} continue
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
        [$guide isConnectedToTerm]]
    }
    dict set kept_guides [$net getName] $guides
    $net clearGuides
  }
  utl::info FLW 967 "$name: guides set aside on [dict size $kept_guides] routed nets"

  # Detailed route
  # The router holds the whole design and visits every part of the die in its first iteration
  # whatever the change. Ten buffers took it to 36 GB on four threads by a fifth of that iteration.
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

  dict for {net_name guides} $kept_guides {
    set net [$block findNet $net_name]
    if {[llength [$net getGuides]]} continue
    foreach guide $guides {
      lassign $guide layer via_layer box congested on_term
      set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
      if {$on_term} { $restored setIsConnectedToTerm 1 }
    }
  }
  check_antennas -report_file $::env(REPORTS_DIR)/${name}_antennas.log

  # Nets the router touched
  set open 0
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set net_name [$net getName]
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr open }
    if {[dict exists $dirty $net_name] || ![dict exists $::knot_before_wire $net_name]} continue
    if {[dict get $::knot_before_wire $net_name] ne [knot_wire_shape $net]} { incr rerouted }
  }
  utl::info FLW 968 "$name: $open nets without wires, $rerouted unchanged nets with new wires"
  set clock_moved {}
  dict for {net_name shape} $clock_kept {
    if {[knot_wire_shape [$block findNet $net_name]] ne $shape} { lappend clock_moved $net_name }
  }
  utl::info FLW 958 "$name: [llength $clock_moved] of [dict size $clock_kept] kept clock nets with new wires [lrange $clock_moved 0 9]"

  # Fill
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}
