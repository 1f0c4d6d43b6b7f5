source [file join [file dirname [info script]] report.tcl]

# ROUTED MARGINS
# The first clean run lost 14 ps of setup and 4 ps of hold from global to detailed route, and put
# one data pin over the sign-off slew limit of 320 ps, so global route repairs to margins that cover
# them. The slew limit is set on the design for this repair alone.
estimate_parasitics -global_routing
global_route -start_incremental
set_max_transition 320 [current_design]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 15 -repair_tns 100 -verbose

# The constraints false-path hold from the reset pins in functional mode. The test modes time the
# same wire from pin to the first synchronizer stage with no minimum delay, so its hold is repaired
# here to that input delay, with the exception lifted for this repair alone.
unset_path_exceptions -hold -from [get_ports {rst_n ring_rst_n}]
repair_timing -hold -hold_margin 15 -setup_margin 0 -verbose
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_margins.rpt

# ANTENNAS
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

estimate_parasitics -global_routing
knot_report grt
