Second pass from the clock tree
===============================

The checkout of the clean run was moved to commit 4edf623, which adds the
clock tree by lane (runs/clock_tree.rst) and the routed margins at global
route (flow/antennas.tcl: slew at 320 ps with a 10% margin, setup and
hold at 15 ps, and hold on the reset pins' wire that the test modes time).
``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` then ran again from the
clock tree, on the placement of the clean run. It took 118 minutes.

==============  ==============  ==============  =======================
Stage           Setup WNS, SS   Hold WNS SS/FF  ``clk`` at SS (skew)
==============  ==============  ==============  =======================
Clock tree      0.0 ps          +10.0/+10.0 ps  320 to 379 ps (60 ps)
Global route    0.0 ps          +16.3/+13.3 ps  321 to 418 ps (97 ps)
Detailed route  --              --              0 violations
Final report    0.0 ps          -35.7/-24.9 ps  194 to 299 ps (105 ps)
==============  ==============  ==============  =======================

Setup now holds through detailed route, and sign-off reads +17.0 ps. The
run is not a usable sign-off, for two faults of the new tree that only the
final database shows:

* 805 nets of the tree (``clock_leaf_69``, ``clock_tap_10`` and others)
  have no or partial parasitics in the sign-off extraction, so their
  clocks arrive early (194 ps at SS, against 321 ps at global route) and
  hold reads -35.7 ps at SS on 94 endpoints;
* the tree names a buffer ``clock_branch_analysis_buffer_0`` like an
  existing net, and Yosys stops on the final netlist. gatesim, equiv, rtl,
  structure, crossings, power and ir could not run and fail.

Other figures of this run: clock pin slew passed at TT, port register skew
57.6 ps at 4 of 663 registers, one data pin at 0.3247 ns, and the own
clock report 105.1 ps of skew at SS with band set 0 SRAMs up to 48.3 ps
ahead. These rest on the same missing parasitics. The sign-off figures of
record stay those of the clean run (runs/clean_signoff.rst), and
runs/signoff.csv holds them.

Both faults are in flow/clock.tcl and flow/clocked.tcl, which build and
name the tree by script; they are open.
