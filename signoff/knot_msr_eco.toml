include = ["signoff/knot_msr.limits.toml", "signoff/knot_msr.sources.toml"]

# The patched RTL and testbench live in build/eco, and so does their description
# (make eco_rtl, with eco/bench_config.py).
design = "build/eco/design_eco.json"

# The design has about 100,000 cells, so every tool gets three times its usual time.
patience = 3

[files]
synth = "build/flow/results/asap7/knot_msr/eco/1_2_yosys.v"
odb = "build/flow/results/asap7/knot_msr/eco/6_final.odb"
gds = "build/flow/results/asap7/knot_msr/eco/6_final.gds"

# BENCH RUNS BEYOND TWELVE
# eco/bench_config.py reads these runs for the eco_more set of make eco_bench.
[[extra_bench]]
top = "knot_msr_tb"
files = ["build/eco/tb/knot_msr_tb.sv"]
timescale = "1ns/1fs"
plusargs = [
  "+test=edges",
  "+test=quiet",
  "+test=dense +then=row_interlock",
  "+test=stalls +seed=3 +case=diagonal",
  "+test=edges +case=diagonal_probe",
  "+test=stalls +seed=4 +case=diagonal_probe",
]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis with SI on their own output, the chains are stitched after global placement, and the RTL ties scan_out low"

# CLOCK CROSSINGS
# Every entry is the base revision's. A bus's name covers each of its bits, so u_ring.settings
# includes diagonal_rule at position 383.
[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["rst_n", "ring_rst_n"]
reason = "scan_mode bypasses both reset synchronizers, so in the test modes the resets are plain inputs timed on the scan clocks"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "ring_rst_n"]
reason = "both resets are asserted asynchronously and released through their domain's two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["ring_shift"]
to = ["u_control.u_shift_sync.first"]
reason = "the ring access request freezes the core through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.settings[0]"]
to = ["u_control.u_run_sync.first"]
reason = "the run bit reaches the core's control through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.idle", "u_labeler.label_overflow"]
reason = "status bits reach the ring through two-flop synchronizers and load their chain positions while the ring is not shifting"

# These flops hold only configuration (the reference shot's colour at the lane's column parity) and
# share the lane clock gate of the other settings readers, but the structural search does not
# trace their gate.
[[crossing]]
scheme = "static"
from = ["u_ring.settings"]
to = ["u_repair0.center_color_s1", "u_repair1.center_color_s1"]
reason = "configuration held while the core is frozen, read by registers behind the repair lane clock gates, which open only after the synchronized ring_shift has fallen"

[[crossing]]
scheme = "qualified"
from = ["u_ring.settings"]
reason = "configuration bits change only while the core is frozen, and every unit clock gate of the core opens only after the synchronized ring_shift has fallen"

# FROZEN BASE LAYOUT
# The keys have no item for macros or for the grid below M8. The floorplan check on this database
# holds the macros to their groups, grid and orientation, and the grid and drop checks judge the
# M1 to M7 straps, but neither compares them with the start. V7 to M9 carry only the supply mesh,
# because signals end at M7.
[frozen]
start = "build/flow/results/asap7/knot_msr/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = ["u_ring*settings[383]*"]
reason = "the diagonal_rule flop is the one sink that the ECO adds, behind the configuration chain's ring clock gate on its existing clock leaf, as the plan's Register ring section places it"

# GOALS
# The ECO may add or move at most 200 instances.
[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 200
