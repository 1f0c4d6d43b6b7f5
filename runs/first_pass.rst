First pass to GDS
=================

This pass takes the placed database of commit e692635 (the RTL freeze,
scan chains stitched) through the clock tree, global and detailed route
and the final views, with ``make final`` on 8 threads. Both corners are
loaded in every stage. Figures marked SS and FF come from the stage
report of flow/report.tcl (FLW-0950 and FLW-0951), with placement or
global-route parasitics. Macro figures rest on the typical SRAM model and
are estimates.

Scan enable
-----------

The flow reads the functional constraints, which hold ``scan_en`` low by
case analysis. That kept the net, which has a load on every one of the
11,741 scan flops, out of every repair, and the clock tree stage reported
a slew of 149 ns on it. The first fix released ``scan_en`` for the whole
repair after the tree. The setup repair then timed the net against the
0.943 ns clock, into the ``ring_clk`` flops too, and could not close::

  [INFO RSZ-0094] Found 11046 endpoints with setup violations.
         0* | ... | -1775.406 | ... |  11046 | u_ring\/ring_out$_SDFF_PP1_/SE
  [WARNING RSZ-0062] Unable to repair all setup violations.

We stopped that run. flow/clocked.tcl now releases ``scan_en`` only for
``repair_design``, which buffered the net (1,164 buffers in 4 nets), and
for a hold-only repair of the shift paths, since hold does not depend on
the period. That repair found 65 shift endpoints under the 10 ps margin
and added 3 buffers, after 4,062 hold buffers of the functional repair.

Clock tree and global route
---------------------------

========================  ====================  ====================
Figure                    Clock tree            Global route
========================  ====================  ====================
Setup WNS at SS           -0.1 ps               -0.6 ps
Setup TNS at SS           0                     0
Hold WNS at SS / FF       +10.7 / +10.0 ps      +22.1 / -1.4 ps
clk insertion at SS       313.5 to 494.7 ps     320.4 to 514.1 ps
clk skew at SS / FF       181.2 / 122.1 ps      193.7 / 132.0 ps
ring_clk insertion at SS  246.6 to 262.6 ps     251.4 to 271.5 ps
ring_clk skew at SS / FF  16.1 / 12.9 ps        20.2 / 16.9 ps
Overflow                  --                    0 (M2 22.1%, M3 19.2%)
Antenna violations        --                    0
========================  ====================  ====================

Setup is met within a picosecond, and the global route has no overflow,
so detailed routing was started from it. The clock tree misses both of
its targets (insertion at most 350 ps, skew at most 80 ps). The stock
tree builder pads the shallow branches with delay buffers to meet the
deepest gated branch, and five buffer levels sit under each unit clock
gate. The repair-stream line-buffer macros are clocked 59 to 67 ps after
their registers at SS (FLW-0945), against a plan of up to 40 ps ahead.
The plan's own trunk, with the gates at its taps and the tree builder run
only below them, is the planned fix and has not been run in this pass.
