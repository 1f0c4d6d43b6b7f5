# CLOCK BALANCE
# Pads are chains of small buffers in front of a tree buffer, named after it. A round measures
# the taps and moves each pad count toward the target by the step last measured on that tap.
set ::pad_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set ::pad_step 18.0                ;# ps at SS, first guess
set ::knot_estimate -placement

# CLOCK NETS
# Nets of a branch below a gate or buffer, through the tree's buffers.
proc branch_nets {root} {
  set found {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
    }
  }
  return $found
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

proc tap_arrival {tap} {
  set times {}
  foreach iterm [[[$tap findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set leaf [$iterm getInst]
    lappend times [dict get [knot_clock_arrival [sta::find_pin [$leaf getName]/Y] clk] slow]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Chain of count pad buffers in front of a buffer, in place of its old chain.
proc set_pad {buffer count} {
  global block pad_master pads
  set input [$buffer findITerm A]
  set feed [$input getNet]
  if {[dict exists $pads [$buffer getName]] && [llength [dict get $pads [$buffer getName]]]} {
    set chain [dict get $pads [$buffer getName]]
    set feed [[[lindex $chain 0] findITerm A] getNet]
    foreach inst $chain {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
  $input disconnect
  lassign [$buffer getLocation] x y
  set chain {}
  for {set index 0} {$index < $count} {incr index} {
    set inst [knot_create_inst $pad_master [$buffer getName]_pad_$index]
    set net [knot_create_net [$buffer getName]_pad_${index}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $feed
    [$inst findITerm Y] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend chain $inst
    set feed $net
  }
  $input connect $feed
  dict set pads [$buffer getName] $chain
}

# Then each tap, in rounds: a round measures every tap and moves its pad count toward the target
# by the step last measured on that tap.
proc balance_taps {rounds stage} {
  global clock_taps clock_target pad_count pad_steps tap_times pad_step branch_pads
  for {set round 1} {$round <= $rounds} {incr round} {
    set moved {}
    foreach tap $clock_taps {
      set name [$tap getName]
      set each [expr {[dict exists $pad_steps $name] ? [dict get $pad_steps $name] : $pad_step}]
      set new [expr {max(0, [dict get $pad_count $name] + int(round(($clock_target - [dict get $tap_times $name]) / $each)))}]
      if {$new != [dict get $pad_count $name]} {
        set_pad $tap $new
        dict set moved $name [list [dict get $pad_count $name] [dict get $tap_times $name]]
        dict set pad_count $name $new
      }
    }
    estimate_parasitics $::knot_estimate
    set worst 0.0
    foreach tap $clock_taps {
      set name [$tap getName]
      set now [tap_arrival $tap]
      if {[dict exists $moved $name]} {
        lassign [dict get $moved $name] old_count old_arrival
        set gained [expr {($now - $old_arrival) / ([dict get $pad_count $name] - $old_count)}]
        if {$gained > 5.0} { dict set pad_steps $name $gained }
      }
      dict set tap_times $name $now
      set worst [expr {max($worst, abs($clock_target - $now))}]
    }
    utl::info FLW 948 [format "clock balance %s round %d: %d pad buffers at branches, %d at taps, target %.1f ps at SS, worst tap off by %.1f ps" \
      $stage $round $branch_pads [tcl::mathop::+ 0 {*}[dict values $pad_count]] $clock_target $worst]
  }
}

proc sram_lead {members corner} {
  set leads {}
  foreach member $members {
    lassign $member x y inst buffer earliest
    lappend leads [expr {[dict get $earliest $corner] - [dict get [knot_clock_arrival [sta::find_pin [$inst getName]/clk] clk] $corner]}]
  }
  return $leads
}

# Earliest and latest clock arrival, by corner, of the registers at a macro's pins: those within
# three cells of its inputs or of its read data.
proc macro_registers {inst} {
  global register_clock_pin
  if {![info exists register_clock_pin]} {
    set register_clock_pin {}
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
      dict set register_clock_pin [get_full_name [get_cells -of_objects $pin]] $pin
    }
  }
  set macro [sta::find_instance [$inst getName]]
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects $macro] {
    if {[get_property $pin lib_pin_name] eq "clk"} continue
    if {[get_property $pin direction] eq "input"} { lappend inputs $pin } else { lappend outputs $pin }
  }
  set near {}
  foreach pin [concat [get_fanin -to $inputs -startpoints_only -flat -levels 3] [get_fanout -from $outputs -endpoints_only -flat -levels 3]] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $register_clock_pin $name]} { dict set near $name [dict get $register_clock_pin $name] }
  }
  set earliest {}
  set latest {}
  dict for {name pin} $near {
    dict for {corner time} [knot_clock_arrival $pin clk] {
      if {![dict exists $earliest $corner] || $time < [dict get $earliest $corner]} { dict set earliest $corner $time }
      if {![dict exists $latest $corner] || $time > [dict get $latest $corner]} { dict set latest $corner $time }
    }
  }
  return [list $earliest $latest [dict size $near]]
}

# Pad chains already in the database, by the buffer that they feed.
proc read_pads {} {
  global block pads
  set pads {}
  set found {}
  foreach inst [$block getInsts] {
    if {[regexp {^(.*)_pad_(\d+)$} [$inst getName] -> owner index]} { dict lappend found $owner [list $index $inst] }
  }
  dict for {owner chain} $found {
    dict set pads $owner [lmap item [lsort -integer -index 0 $chain] { lindex $item 1 }]
  }
}
