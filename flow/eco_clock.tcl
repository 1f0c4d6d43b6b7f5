# CLOCK THRESHOLD-VOLTAGE STAGE
# The last misses of the routed base revision are taken by moving named clock buffers and one
# register to another threshold voltage. Each cell keeps its outline, pins and obstructions, so the
# wires stay as they are and the stage needs no route. The stage reads the extraction that the SLVT
# stage wrote of the same wires, applies the list below, and stops with an error where a cell is
# missing or is not the master that the list names, or where setup or hold ends below zero.
#
# Each entry: instance, master now, master after, reason. The figures in the reasons are from
# single-corner timing sessions on the base revision's final database before this stage, with the
# sign-off run's extraction (runs/clock_stage.rst).
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLOCK_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] report.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
read_sdc $::env(KNOT_SDC)
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(CLOCK_SPEF)
}
knot_report clock_start

set swaps {
  clock_sram_analysis_buffer_0 BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_R
  {The analysis line buffer's four SRAMs were clocked 43.4 to 47.1 ps ahead of their registers at
   SS and up to 42.6 ps at FF, over the plan's 40 ps. This buffer feeds only their four clock
   buffers: +17.4 ps at SS, +7.4 ps at FF.}

  clock_sram_repair_buffer_0 BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_R
  {The repair line buffer's four SRAMs were clocked 48.0 to 49.0 ps ahead of their registers at SS.
   This buffer feeds only their four clock buffers: +16.3 ps at SS, +6.7 ps at FF.}

  clock_leaf_353 BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_R
  {Setup at u_scorer1/terms.column[1].level_s1[0][12] was -11.0 ps at SS, its clock 69 ps ahead of
   the launching register u_analysis_buffer/center[0][56]. The leaf clocks 21 registers of scorer
   lane 1 17.3 ps later at SS and 6.7 ps later at FF; their own paths keep 13 ps of setup and their
   scan inputs 4.7 ps of hold.}

  clock_tap_53_pad_0 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
  {Hold from scan_in[4] to u_repair_buffer/right[2][18] SI was -3.2 ps at FF: the register is
   clocked 28 ps after the ports' reference register, and the input path is two RVT buffers already.
   The pad ahead of tap 53 clocks that tap's five leaves 2.1 ps earlier at FF.}

  {u_repair_buffer/right[2][18]$_DFFE_PP_} SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_R
  {The same hold: the RVT register's scan input needs 2.8 ps less hold time than the LVT one. Its
   outputs keep 351 ps of setup.}

  sram_clock_buffer_12 BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_R
  {Band memory SRAM g_set[2].g_macro[0] was clocked 38.6 ps ahead of its registers at SS, within
   2 ps of the plan's 40 ps; the ECO revision's reroute takes coupling off the band memory's clock
   fanout net and moved it 1.2 ps earlier. This buffer clocks that SRAM alone: +12.0 ps at SS,
   +4.4 ps at FF, 29.0 ps of slew at its clock pin at TT. The SRAM's inputs keep 27 ps of hold at
   FF and its outputs 312 ps of setup at SS.}

  sram_clock_buffer_14 BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_R
  {The same for g_set[2].g_macro[2], 39.3 ps ahead at SS in the base revision and 40.4 ps in the
   ECO revision: +12.0 ps at SS, +4.4 ps at FF. Its inputs keep 32 ps of hold at FF and its outputs
   364 ps of setup at SS.}
}

proc knot_find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    # The database escapes the hierarchy separators and brackets that the timer prints bare.
    set inst [$::block findInst [regsub -all {([/\[\]])} $name {\\\1}]]
  }
  return $inst
}

set done 0
foreach {name before after reason} $swaps {
  set inst [knot_find_inst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 990 "clock stage: $name is not in $::env(CLOCK_INPUT)"
  }
  set master [[$inst getMaster] getName]
  if {$master ne $before} {
    utl::error FLW 991 "clock stage: $name is a $master, not the $before that the list names"
  }
  set new [$db findMaster $after]
  if {$new eq "NULL"} {
    utl::error FLW 992 "clock stage: no master $after"
  }
  $inst swapMaster $new
  incr done
  utl::info FLW 993 "clock stage: $name $before -> $after"
}

knot_report clock
foreach corner [sta::scenes] {
  set scene [sta::find_scene $corner]
  set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
  set hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
  if {$setup < 0 || $hold < 0} {
    utl::error FLW 994 [format "clock stage %s: setup %.1f ps, hold %.1f ps after the swaps" $corner $setup $hold]
  }
}

odb::write_db $db $::env(RESULTS_DIR)/$::env(CLOCK_NAME).odb
utl::info FLW 995 "clock stage: $done cells swapped, written to $::env(CLOCK_NAME).odb"
