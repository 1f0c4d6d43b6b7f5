name,figure,value
knot_msr,bench_band_cycles,8193
knot_msr,bench_cycles,66075
knot_msr,bench_repair_latency,525
knot_msr,cell_area_um2,13619.5
knot_msr,core_area_um2,80765.3
knot_msr,die_area_um2,83307.6
knot_msr,excepted_endpoints,6212
knot_msr,exceptions,10
knot_msr,hold_slack_ns,0.00175
knot_msr,max_delays_ns,9.215
knot_msr,period_ns,0.943
knot_msr,power_mw,150.677
knot_msr,setup_slack_ns,0.002735
knot_msr,synth_cells,100275
knot_msr,timed_endpoints,102083
knot_msr,wire_length_um,709299
knot_msr_eco,bench_band_cycles,8193
knot_msr_eco,bench_cycles,66075
knot_msr_eco,bench_repair_latency,525
knot_msr_eco,cell_area_um2,13631.3
knot_msr_eco,core_area_um2,80765.3
knot_msr_eco,die_area_um2,83307.6
knot_msr_eco,eco_cells_added_or_moved,177
knot_msr_eco,excepted_endpoints,6296
knot_msr_eco,exceptions,10
knot_msr_eco,hold_slack_ns,0.007831
knot_msr_eco,max_delays_ns,9.215
knot_msr_eco,period_ns,0.943
knot_msr_eco,power_mw,150.656
knot_msr_eco,setup_slack_ns,0.00455
knot_msr_eco,synth_cells,99993
knot_msr_eco,timed_endpoints,102091
knot_msr_eco,wire_length_um,709147
