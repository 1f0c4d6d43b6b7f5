# One corner in each session. With both loaded, the fast model takes the slow corner's
# clock-to-output delays, which would hide hold misses at the top.
set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty $lib }
read_db $::env(ODB)

# CONSTRAINTS AND PARASITICS
# The SDC has no set_driving_cell. The model would count the clock port's driver into every arc.
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# The clocks' latency comes from the built tree.
set_propagated_clock [all_clocks]
foreach clock {clk ring_clk} {
  report_clock_latency -clock $clock
}

write_timing_model -library_name knot_msr_$corner -cell_name knot_msr $::env(LIBERTY)
