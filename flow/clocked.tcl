source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] names.tcl]

global block pad_master pads clock_taps clock_target pad_count pad_steps tap_times pad_step branch_pads
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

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

# CLOCK BALANCE
# The taps of clk differ in the wire above them, in their leaf loads, and by the gate that the
# ungated branches lack. Each branch, and then each tap whose leaves are still early at SS, gets a
# chain of small buffers at its input. A first round takes a nominal step, and the later ones the
# step measured on that tap.
set pad_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set pad_step 18.0                  ;# ps at SS, first guess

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

# The taps are visited in the order of their names. Sorting the instances' Tcl handles, which
# spell memory addresses, had given another order in each run, and with it another order of the
# loads on the branch nets, which the global router reads (runs/release.rst, Where the builds part).
set clock_taps [lmap entry [lsort -dictionary -index 0 [lmap inst [$block getInsts] {
  if {![string match clock_tap_* [$inst getName]]} continue
  list [$inst getName] $inst
}]] { lindex $entry 1 }]
set pads {}
set natural {}
foreach tap $clock_taps { dict set natural [$tap getName] [tap_arrival $tap] }
set clock_target [tcl::mathfunc::max {*}[dict values $natural]]

# A branch first takes the pad that its latest tap needs, in front of its branch buffer.
set branch_pads 0
foreach inst [$block getInsts] {
  if {![string match clock_branch_* [$inst getName]]} continue
  set latest 0.0
  foreach net [branch_nets [[$inst findITerm Y] getNet]] {
    set name [[driver_inst $net] getName]
    if {[dict exists $natural $name]} { set latest [expr {max($latest, [dict get $natural $name])}] }
  }
  set needed [expr {int(($clock_target - $latest) / $pad_step)}]
  if {$needed > 0} {
    set_pad $inst $needed
    incr branch_pads $needed
  }
}
estimate_parasitics -placement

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
    estimate_parasitics -placement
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

set pad_count {}
set pad_steps {}
set tap_times {}
foreach tap $clock_taps {
  dict set tap_times [$tap getName] [tap_arrival $tap]
  dict set pad_count [$tap getName] 0
}
balance_taps 3 tree

# SRAM CLOCK TAPS
# The macros of a branch are clocked from a branch buffer of their own on the fanout net of its
# gate, with a buffer beside each clock pin, so that each is clocked up to 40 ps ahead of the
# registers at its pins and never after them. That covers part of the macros' 50 ps hold and
# gives the read the same time. Tapping the tree nets themselves failed: a pad buffer loaded with
# the wire to a macro slowed its branch by 70 ps at SS, ten macros on one fanout buffer slowed
# every branch buffer behind it, and the branch buffers of the padded branches came too late.
set early_limit 40.0
set aim 20.0                       ;# ahead of the earliest register at the pins
set macro_group 4                  ;# macros on one SRAM branch buffer
set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set sram_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]

set register_clock_pin {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  dict set register_clock_pin [get_full_name [get_cells -of_objects $pin]] $pin
}

# Macros by the gate that clocked them, with the registers at their pins: those within three
# cells of the inputs or of the read data.
set macros_of {}
set index 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set macro [sta::find_instance [$inst getName]]
  set gated [$block findNet [[odb::dbStringProperty_find $inst knot_clock_net] getValue]]
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects $macro] {
    if {[get_property $pin lib_pin_name] eq "clk"} continue
    if {[get_property $pin direction] eq "input"} { lappend inputs $pin } else { lappend outputs $pin }
  }
  # A macro whose pins reach no register within three cells looks further, up to eight.
  set near {}
  for {set levels 3} {[dict size $near] == 0 && $levels <= 8} {incr levels} {
    foreach pin [concat [get_fanin -to $inputs -startpoints_only -flat -levels $levels] \
                   [get_fanout -from $outputs -endpoints_only -flat -levels $levels]] {
      set name [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $register_clock_pin $name]} { dict set near $name [dict get $register_clock_pin $name] }
    }
  }
  if {[dict size $near] == 0} {
    utl::error FLW 959 "[$inst getName]: no register within eight cells of its pins"
  }
  set earliest {}
  set latest {}
  dict for {name pin} $near {
    dict for {corner time} [knot_clock_arrival $pin clk] {
      if {![dict exists $earliest $corner] || $time < [dict get $earliest $corner]} { dict set earliest $corner $time }
      if {![dict exists $latest $corner] || $time > [dict get $latest $corner]} { dict set latest $corner $time }
    }
  }
  set pin_box [[$inst findITerm clk] getBBox]
  set buffer [knot_create_inst $buffer_master sram_clock_buffer_$index]
  set net [knot_create_net sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  [$inst findITerm clk] connect $net
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  dict lappend macros_of [$gated getName] [list [$pin_box xMin] [$pin_box yMin] $inst $buffer $earliest $latest [dict size $near]]
  incr index
}

# One SRAM branch buffer for each group of nearby macros stands at their clock pins, fed from the
# fanout net of their gate, and is padded so that the leads of its group at SS and FF centre on
# the aim. Beside the fanout buffer instead, it clocked the far band set 27 ps after its registers.
set sram_branches {}
dict for {gated macros} $macros_of {
  set feed [$block findNet $gated]
  foreach iterm [$feed getITerms] {
    set inst [$iterm getInst]
    if {[string match clock_fanout_* [$inst getName]]} { set feed [[$inst findITerm Y] getNet] }
  }
  set groups [expr {int(ceil([llength $macros] / double($macro_group)))}]
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $macros]]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $ordered [expr {$group * [llength $ordered] / $groups}] [expr {($group + 1) * [llength $ordered] / $groups - 1}]]
    set x [expr {round([tcl::mathop::+ {*}[lmap member $members { lindex $member 0 }]] / double([llength $members]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / double([llength $members]))}]
    set name clock_sram_[regsub {_clock$} $gated ""]_$group
    set driver [knot_create_inst $sram_master $name]
    set net [knot_create_net ${name}_net]
    $net setSigType CLOCK
    [$driver findITerm A] connect $feed
    [$driver findITerm Y] connect $net
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    foreach member $members { [[lindex $member 3] findITerm A] connect $net }
    lappend sram_branches [list $driver $members]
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

detailed_placement
estimate_parasitics -placement
foreach round {1 2} {
  foreach branch $sram_branches {
    lassign $branch driver members
    set leads [concat [sram_lead $members slow] [sram_lead $members fast]]
    set middle [expr {([tcl::mathfunc::max {*}$leads] + [tcl::mathfunc::min {*}$leads]) / 2}]
    set have [expr {[dict exists $pads [$driver getName]] ? [llength [dict get $pads [$driver getName]]] : 0}]
    set needed [expr {max(0, $have + int(round(($middle - $aim) / $pad_step)))}]
    if {$needed != $have} { set_pad $driver $needed }
  }
  estimate_parasitics -placement
}

foreach tap $clock_taps { dict set tap_times [$tap getName] [tap_arrival $tap] }
balance_taps 2 sram

foreach branch $sram_branches {
  lassign $branch driver members
  foreach member $members {
    lassign $member x y inst buffer earliest latest registers
    set name [$inst getName]
    dict for {corner time} [knot_clock_arrival [sta::find_pin $name/clk] clk] {
      set ahead [expr {[dict get $earliest $corner] - $time}]
      if {$ahead < 0 || $ahead > $early_limit} {
        utl::warn FLW 945 [format "%s %s: clocked %.1f ps ahead of its registers" $name $corner $ahead]
      }
      utl::info FLW 944 [format "%s %s: on %s, macro %.1f ps, %d registers at its pins %.1f to %.1f ps, ahead by %.1f ps" \
        $name $corner [$driver getName] $time $registers [dict get $earliest $corner] [dict get $latest $corner] $ahead]
    }
  }
}
global_connect

# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the mean register arrival, which the constraints measure on the tree.
set ::clock_tree_built 1
read_sdc $::env(KNOT_SDC)

# SCAN ENABLE
# The functional constraints hold scan_en low by case analysis, which keeps its tree, built at
# placement, out of repair_design. It is released for that step alone, so that the tree's nets are
# repaired for slew and capacitance too.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

# TIMING REPAIR
repair_timing_helper
detailed_placement
global_connect

# SHIFT HOLD
# Shift paths (QN to SI) are timed only while scan_en may be high. Hold does not depend on the
# period, so they are repaired under the functional constraints with scan_en released, and only
# for hold. Held at 1, as the shift mode holds it, scan_en would also hold the clock gates' test
# enables, and OpenSTA passes no clock through such a gate.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_connect
estimate_parasitics -placement

knot_report cts
