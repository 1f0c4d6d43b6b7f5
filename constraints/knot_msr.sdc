# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM Liberty is typical only, so its own delays take 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# TEST CONTROLS
set scan_test [dict get {func 0 shift 1 capture 1} $mode]

# Scan enable is low in functional mode. The test modes leave it free, so that its wire from the
# port to every scan-enable pin is timed on the test clock within its input budget, and both the
# shift and the capture paths are timed in each.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# Test mode holds one value in each mode. It bypasses the reset synchronizers in shift and capture.
set_case_analysis $scan_test [get_ports scan_mode]

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# STREAMS AND SCAN
# Scan chains 0 to 18 shift on clk, and chain 19 on ring_clk, which times its ports.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_inputs [get_ports [list analysis_valid analysis_data[*] repair_valid repair_data[*] out_ready scan_en scan_mode {*}$core_scan_in]]
set core_outputs [get_ports [list analysis_ready repair_ready out_valid out_data[*] {*}$core_scan_out]]
set input_budget [dict get {func 380 shift 4500 capture 4500} $mode]
set output_budget [dict get {func 470 shift 4500 capture 4500} $mode]

set_input_delay {*}$core_clock -max $input_budget $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max $output_budget $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

set_input_delay {*}$ring_clock -max $input_budget [get_ports {scan_in[19]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$ring_clock -max $output_budget [get_ports {scan_out[19]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[19]}]

# RING
set_input_delay {*}$ring_clock -max 4500 [get_ports {ring_shift ring_in}]
set_input_delay {*}$ring_clock -min 0 [get_ports {ring_shift ring_in}]
set_output_delay {*}$ring_clock -max 4500 [get_ports ring_out]
set_output_delay {*}$ring_clock -min 0 [get_ports ring_out]

# RESETS
if {$mode eq "func"} {
  # Both resets are asserted asynchronously into two-flop synchronizers. Their input delays only
  # name a clock. One core period from pin to first stage replaces them, so that assertion lands
  # within the clock edge that the plan counts.
  set_input_delay {*}$core_clock 0 [get_ports rst_n]
  set_input_delay {*}$ring_clock 0 [get_ports ring_rst_n]
  set_max_delay -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] 943
  set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
} else {
  # Test modes bypass the synchronizers, so both resets are plain inputs of the scan clocks.
  set_input_delay {*}$core_clock -max 4500 [get_ports rst_n]
  set_input_delay {*}$core_clock -min 0 [get_ports rst_n]
  set_input_delay {*}$ring_clock -max 4500 [get_ports ring_rst_n]
  set_input_delay {*}$ring_clock -min 0 [get_ports ring_rst_n]
}

# CLOCK CROSSINGS
set core_registers [all_registers -clock clk]
set ring_registers [all_registers -clock ring_clk]

# The configuration chain holds while the core is frozen: the freeze lands two ring cycles before
# the first bit moves and lasts eight core cycles after ring_shift falls. Three core periods
# bound these paths and the run bit into its synchronizer.
set_max_delay -ignore_clock_latency -from $ring_registers -to $core_registers 2829
set_false_path -hold -from $ring_registers -to $core_registers

# Status bits enter two-flop synchronizers on ring_clk, and three core periods bound their wires.
set_max_delay -ignore_clock_latency -from $core_registers -to $ring_registers 2829
set_false_path -hold -from $core_registers -to $ring_registers

# ring_shift enters a two-flop synchronizer on clk. The bound is its ring input budget plus one
# core period for the wire to the first stage.
set_max_delay -ignore_clock_latency -from [get_ports ring_shift] -to $core_registers 5443
set_false_path -hold -from [get_ports ring_shift] -to $core_registers
