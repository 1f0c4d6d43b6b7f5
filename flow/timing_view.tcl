# One corner in each session. With both loaded, the fast model takes the slow corner's
# clock-to-output delays, which would hide hold misses at the top.
set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty $lib }
read_db $::env(ODB)

# CONSTRAINTS AND PARASITICS
# The SDC has no set_driving_cell. The model would count the clock port's driver into every arc.
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# The session reports nominal delays. write_timing_model sets the SDC's derates aside in any case
# (the chip applies its own derates to the models' arcs); here they are set to 1 so that the latency
# report and the model check below read the same nominal delays as the model.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set sram [get_lib_cells -quiet */fakeram_256x128]
if {$sram eq ""} { error "no SRAM cell in the $corner libraries" }
set_timing_derate -cell_delay -early 1.0 $sram
set_timing_derate -cell_delay -late 1.0 $sram

# The clocks' latency comes from the built tree. The model is written before any report: a
# report_clock_latency ahead of write_timing_model made every clock-to-output arc of the slow model
# 22 to 45 ps longer than the session's own arrivals, which at the fast corner would hide hold
# misses at the top. The model is also written under a temporary name and takes its own name only once the check has
# passed, so that a failed session leaves no view for make to take as built.
set_propagated_clock [all_clocks]
set written $::env(LIBERTY).unchecked
file delete $written
write_timing_model -library_name knot_msr_$corner -cell_name knot_msr $written

# The model's clock-to-output arcs of out_valid must equal the session's arrivals at the same load.
# The check reads the parasitics again, so the latency report below comes from a fresh delay calculation.
source [file join [file dirname [info script]] model_check.tcl]
check_model $written out_valid clk 1.0 $::env(SPEF)
file rename -force $written $::env(LIBERTY)

foreach clock {clk ring_clk} {
  report_clock_latency -clock $clock
}
