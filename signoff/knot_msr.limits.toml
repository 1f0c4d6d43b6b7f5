kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.5

[power]
macro_mw.fakeram_256x128 = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.030]

# PORTS
[[timing.port]]
name = ["ring_*"]
modes = ["func", "shift", "capture"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# GOALS
[[goal]]
figure = "bench_band_cycles"
max = 8448

[[goal]]
figure = "bench_repair_latency"
max = 525

# Outline fixed at RTL freeze: die 363.85 x 228.96 um, 52% utilization, 1.6:1
[[goal]]
figure = "die_area_um2"
max = 83310
