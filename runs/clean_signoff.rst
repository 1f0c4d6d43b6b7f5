Sign-off from a clean checkout
==============================

We cloned commit 5411b31 into an empty folder and ran
``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record``. The run rebuilt
everything from the RTL: synthesis, floorplan, placement with the scan
chains, the clock tree, global and detailed route, fill, the final report
and the GDS. It then ran the sign-off command in ``func``, ``shift`` and
``capture``, and after it the project's own checks. The whole run took
148 minutes, of which the flow took 108, the sign-off command 29 and the
own checks 11. This commit differs from the first pass only in the buffer
that each scan input now gets beside its port, which changed the
placement.

Flow
----

Figures are the stage reports of flow/report.tcl at SS and FF. Insertion
delay is over every ``clk`` sink, the twenty macro clock pins included.

==============  =======  ========  ==============  ==============  =======================
Stage           Minutes  Peak GB   Setup WNS, SS   Hold WNS SS/FF  ``clk`` at SS (skew)
==============  =======  ========  ==============  ==============  =======================
Synthesis       3.5      0.6       --              --              --
Placement       12.7     2.4       --              --              --
Clock tree      8.7      2.6       -1.7 ps         +18.7/+10.0 ps  333 to 512 ps (179 ps)
Global route    14.4     4.0       -0.6 ps         +23.7/+9.9 ps   342 to 533 ps (191 ps)
Detailed route  58.9     36.5      --              --              0 violations
Final report    6.3      4.9       -14.6 ps        0.0/-4.1 ps     300 to 467 ps (167 ps)
==============  =======  ========  ==============  ==============  =======================

Setup lost 14 ps between global and detailed route. The worst path runs
from ``u_analysis_buffer/right[1][16]`` through an ``INVx1`` that drives
seven loads (16 fF, 249 ps of slew, 119 ps) into the first stage of
scorer lane 1::

     7   16.1385    0.2490    0.1189    0.5836 ^ u_analysis_buffer/_09275_/Y (INVx1_ASAP7_75t_R)
     ...
                                        1.2333   data arrival time
                                        1.2187   data required time
                                       -0.0146   slack (VIOLATED)

Sign-off
--------

The verdict line::

  SIGNOFF FAIL knot_msr (not signed off): 24 passed; failed: slack, clocks,
  electrical, record; open: rtl; not applicable: frozen, antenna, rebuilt,
  levels, faults

===========  ==========  ==========================================================
Check        Result      Figure
===========  ==========  ==========================================================
slack        fail        setup -14.6 ps at SS on 33 endpoints (``func``); hold
                         -3.7 ps at SS and -4.1 ps at FF (``func``, scan paths);
                         -71.9 ps at SS in ``shift`` and ``capture``
                         (``ring_rst_n`` into ``u_core_reset_sync/first``)
clocks       fail        clock pin slew 121.8 ps at TT on 55 pins; port register
                         skew 55.8 ps at SS against 47.2 ps (117 of 663)
electrical   fail        one data pin at 0.3227 ns at SS; the scan input port
                         buffers now pass, so that pending row is stale
record       fail        16 figures written to runs/signoff.csv; the pending row
                         for it is stale
rtl          open        721 registers and 896 SRAM inputs behind the unpartnered
                         registers, as in the first pass
ir           pass        1.23% (8.6 mV) on VSS, 1.20% on VDD
power        pass        148.5 mW on the workload at TT, 113.6 mW of it in the
                         macros (estimate)
routing      pass        0 opens, 0 shorts, 0 violations, no net above M7
drc, lvs     pass        0 violations; LVS 7 of 7
gatesim      pass        24 of 24 on the synthesized and the final netlist
others       pass        lock, design, bench, coverage, mutants, size, equiv,
                         structure, crossings, placement, macros, grid,
                         corners, parasitics, sdc, constrained, exceptions, goals
===========  ==========  ==========================================================

The project's own checks, from build/signoff/summary.txt:

=================  ======  ==========================================================
Check              Result  Figure
=================  ======  ==========================================================
scan_sim           pass    20 of 20 chains flushed on the final netlist
xsim               pass    no control output unknown after the resets
clock_report       fail    insertion 466.7 ps at SS; skew 167.3 ps at SS and
                           113.1 ps at FF; band set 0 SRAMs up to 85.0 ps ahead of
                           and 105.2 ps after their registers
vt_share           pass    16.9% of 105,159 cells SLVT, against 28%
floorplan_final    pass    60 of 60: utilization, outline, pin sides, chains, layers
=================  ======  ==========================================================

The summary ends ``SUMMARY FAIL``, and ``make signoff`` exits non-zero,
because the slack, clocks and electrical items above are not all in
signoff/pending: hold at SS in ``func``, the port register skew and the two
stale rows.

What the run shows
------------------

* The clean checkout builds and signs off without help: every check ran
  and gave a verdict in every mode.
* Without a post-route repair, the small setup and hold margins of global
  route do not survive detailed routing.
* The reset path of the test modes is still unrepaired, since the flow
  false-paths hold from the reset pins.
* The clock tree misses insertion, skew, pin slew and port skew. Two wide
  repair lane 0 leaves carry most of the slew misses.

Not checked: the DRC deck ran on 171 of the die's 851 windows, as the
command samples them; LVS traces metal and vias to the cell pins and
extracts no devices; the macro power and drop are estimates from the
typical SRAM model.
