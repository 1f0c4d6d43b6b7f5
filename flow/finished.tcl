source [file join [file dirname [info script]] report.tcl]

# PARASITICS AT EACH CORNER
# The stock report reads the SPEF once, which left fast-corner hold a few ps off sign-off.
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

knot_report final
