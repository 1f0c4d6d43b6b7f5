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

Detailed route and final views
------------------------------

Detailed routing started from that global route with 28,812 violations
after its first pass and ended with none after its later iterations, in
59 minutes on 8 threads with a peak of 36 GB. Fill, the final report and
the GDS took 8 more minutes. The final report, on the flow's own
extraction, gave::

  [INFO FLW-0950] final slow: setup WNS -1.2 ps, TNS -0.0 ns, hold WNS 6.4 ps
  [INFO FLW-0950] final fast: setup WNS 0.0 ps, TNS 0.0 ns, hold WNS -7.3 ps
  [INFO FLW-0951] final clk slow: 11392 sinks, insertion 283.3 to 453.9 ps, skew 170.6 ps
  [INFO FLW-0951] final clk fast: 11392 sinks, insertion 173.4 to 287.8 ps, skew 114.4 ps

Sign-off
--------

The sign-off command ran on the final database and GDS of commit 4feb91f
in groups side by side, each with its own output folder (timing, layout,
power and drop, decks, logic, gate-level simulation). Each figure below is
from those runs, on parasitics that the command extracted itself. The
SRAM figures rest on the typical-only model and are estimates.

============================  ==================================================  ======
Check                         Result                                              Passed
============================  ==================================================  ======
placement, macros, grid       utilization 52.5%, 104,948 cells                    yes
routing                       705,506 um of wire, 0 router violations             yes
antenna                       the kit has no antenna rules (N/A)                  --
drc                           0 violations                                        yes
lvs                           7 of 7 items                                        yes
power                         148.5 mW on the workload, 113.6 mW of it macros     yes
ir                            1.14% (8.0 mV) worst rail, against 2.5%             yes
size, structure, crossings    101,129 cells synthesized, 52,557 crossings listed  yes
equiv                         final netlist equal to the synthesized one          yes
gatesim                       24 of 24 runs on both netlists                      yes
corners, parasitics, sdc      --                                                  yes
constrained, exceptions       --                                                  yes
slack                         46 of 54 items                                      no
clocks                        21 of 24 items (clock pin slew at TT)               no
electrical                    12 of 19 items                                      no
============================  ==================================================  ======

The misses, each listed in signoff/pending::

  slack setup/func/SS | -0.001247 ns, u_analysis_buffer/center[1][76]$_DFFE_PP_/QN to
      u_scorer1/terms.column[2].chroma_a_term_s1[0][12]$_DFF_P_/D; 7 of 26099 endpoints miss
  slack hold/func/FF | -0.007328 ns, u_repair_buffer/win_tag[11]$_DFFE_PP_/QN to
      u_labeler/label_a[0]$_DFF_P_/SI; 32 of 26089 endpoints miss
  slack hold/shift/SS | -0.079792 ns, ring_rst_n to u_core_reset_sync/first$_DFF_P_/D
  clocks slew/func/TT | 101.76 ps (at most 60), u_repair0/valid_pipe[0]$_SDFF_PP0_/CLK; 32 of 11745 pins over
  electrical slew/func/SS | 3 pins over; worst u_repair0/pixel[7]$_DFF_P_/D 0.3386 ns (at most 0.32)
  electrical port_buffers | scan_in[19] meets logic with no buffer or pad between

The setup and functional hold misses are a few picoseconds on a few
endpoints and call for the post-route timing ECO stage, which is not
written yet. The reset input misses hold in the test modes because those
modes time it as a plain input with no minimum delay, and its path into
the first stage of the core's reset synchronizer has no delay. The scan
input of chain 19 was wired after port buffering.

The project's own checks on the same database:

* clock report: clk insertion 453.9 ps at SS (missed) and 287.8 ps at FF,
  skew 170.6 and 114.4 ps (missed), ring_clk 232.1 ps and 14.8 ps (met);
  band set 0 SRAMs up to 97.6 ps ahead of and 88.9 ps after their
  registers (missed);
* SLVT share 16.9% of 104,948 cells (met);
* floorplan check on the final database, 60 of 60, after two fixes to the
  check itself: it read the chain list beside the placed database only,
  and it traced the scan enable through at most 20 buffers, while the
  routed ``scan_en`` net is buffered up to 57 deep;
* scan-shift simulation of the final netlist, 20 of 20 chains.

The ``rtl`` check, run after the others, failed in 10 minutes::

  FAIL  rtl          4 of 6 items passed, 597 s
        fail registers: 721 of 11458 registers' next states differ from the RTL: u_grower.kept[1], ...
        fail macros: 896 of 2780 macro inputs differ from the RTL: ...
        note: 875 registers of the RTL have no partner: u_analysis_buffer.left[2][55], ...
        note: 362 registers of the final netlist have no partner: u_analysis_in._1886_, ...

Synthesis merged or renamed those registers, so the check compares the
logic behind them from free inputs. The bench passes on both netlists and
``equiv`` proves the final netlist equal to the synthesized one, so we
take this as a naming gap rather than a functional difference. Keeping
the register names through synthesis (``rename -wire`` before the flop
mapping, as the command's notes advise) is the next step, and both items
stand in signoff/pending until then. The ``record`` check needs
runs/signoff.csv from a whole run with ``--record``. The run as a whole
was not a single ``make signoff`` from a clean checkout.
