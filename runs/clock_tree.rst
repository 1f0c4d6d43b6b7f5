Clock tree and global route
===========================

These runs continue the flow from a placed database of an older RTL
snapshot (the scorer lane 1 path of runs/port_paths.rst is still in it),
with 111,061 instances, 11,715 scan flops and ten unit clock gates. They
were run with ``make cts`` and ``make grt`` on 8 threads, both corners
loaded. Figures marked SS and FF come from the stage report of
flow/report.tcl (FLW-0950 and FLW-0951). Insertion delay and skew are
taken over every clock pin of the clock, the twenty macro pins included,
as the mean of early and late arrival. Macro figures rest on the typical
SRAM model and are estimates.

Root and port driver
--------------------

The first tree, built by TritonCTS with the stock clustering, reached the
sinks at 412 to 564 ps at SS before any repair. The clock port alone took
91 ps, because the constraints drive every input with
``BUFx2_ASAP7_75t_R`` and that driver saw the wire to the first tree
buffer in the middle of the core::

     2   23.46  191.19   91.35   91.35 ^ clk (in)
     1   12.17   34.60   63.27  154.62 ^ delaybuf_8_clk/Y (BUFx8_ASAP7_75t_L)

flow/clock.tcl now places a ``BUFx16f_ASAP7_75t_L`` right inside the
pin, which takes every load of the port. The port then takes 7.5 ps and
the root buffer 24 ps.

Leaf clusters
-------------

With the root buffer alone the tree still had five to seven levels in the
large branches (scorer lane 1, the line buffers and the ungated
registers), at 35 to 40 ps a level. Clusters of up to 30 sinks within
60 um on ``BUFx12_ASAP7_75t_L`` brought the unit branches to two to four
levels. The tree builder then pads the shallow branches with delay
buffers to match the ungated registers (22 of them, up to six in a row on
the repair lane 0 branch), so the latest sink moved little. The
``-balance_levels`` option gave a tree identical to the byte.

Clock gates
-----------

The LVT ``ICGx4`` that the plan asks for is not reachable by timing
repair: ``ICG*`` is in ``DONT_USE_CELLS``, and the resizer does not touch
clock-network cells. flow/clock.tcl swaps all ten gates from
``ICGx2_ASAP7_75t_R`` to ``ICGx4_ASAP7_75t_L`` before the tree is built
(same pins, same function). A gate now takes 27 to 34 ps at SS.

SRAM clocks
-----------

The macro clock pins are taken off the tree before it is built and each
macro then gets a ``BUFx8_ASAP7_75t_L`` beside its pin, fed from a net of
its own unit branch, chosen against the registers within three cells of
its pins. This works where the branch has nets near the macro. The four
analysis line-buffer macros are clocked 18 to 30 ps ahead of their
registers at both corners. It does not work for the band macros of sets 1
and 2 and for two repair line-buffer macros: their branch has only leaf
nets near them, and those arrive late, so these macros are clocked up to
150 ps after their registers (FLW-0945)::

  u_band_memory/g_set[2].g_macro[0]...: tap clknet_leaf_2_band_memory_clock,
    macro 541.9 ps, 29 registers at its pins 391.5 to 427.4 ps, ahead by -150.4 ps

The band memory gate drives 273 sinks from the middle of the core, while
its twelve macros stand in the east group, so the fix is a branch of its
own for the macros (a buffer chain from the gate output toward each
column), not a choice among the existing nets. Keeping the best of the
three tap rounds, tried afterwards on the same pre-repair database,
brought band set 0 within 11 ps of its registers and left the others as
they were.

Results
-------

=====================================  ===================  ===================
Figure                                 Root buffer          Leaf clusters 30
=====================================  ===================  ===================
Setup WNS, TNS at SS                   -62.2 ps, -13.3 ns   -61.3 ps, -9.4 ns
Setup WNS at FF                        0                    0
Hold WNS at SS, FF                     +24.3 ps, +0.9 ps    +28.1 ps, +6.1 ps
Hold buffers                           2,970                3,346
Insertion at SS (skew)                 395 to 520 (125)     354 to 542 (188)
Insertion at FF (skew)                 239 to 329 (89)      222 to 352 (130)
ring_clk insertion at SS (skew)        275 to 286 (11)      253 to 269 (16)
Stage time, peak memory                13.3 min, 2.5 GB     9.2 min, 2.5 GB
=====================================  ===================  ===================

Both miss the insertion target (350 ps) and the skew target (80 ps). The
latest sinks are the late band macros and the padded branches. Without
the padding the unit branches and the ungated registers would land near
290 to 340 ps at SS, so the next attempt is the own trunk of the plan:
placed LVT trunk buffers on M5 and M6 with the unit gates at its taps,
and the tree builder run only below the taps (``-clk_nets``).

The worst setup paths after the tree are all in scorer lane 1, from the
window tag into the first stage (``terms.column[2].chroma_b_term_s1``,
-61.3 ps), which the later RTL has already restructured. The worst hold
endpoints are SRAM write data inputs at +6 to +9 ps, against the 10 ps
margin of the repair.

Global route
------------

Global routing of the second tree's database, with signals on M2 to M7
and an adjustment of 0.25 on every layer, had no overflow. M2 is the
fullest layer at 21.4% (M3 18.4%, M6 18.5%), and the total wire length is
860,172 um. Antenna repair with a ratio margin of 30 left no violation
(the kit has no diode cell, so it repairs by layer jumps). With
global-route parasitics, setup at SS read -108 ps before the stage's
repair, and repair did not improve it. It added 1,379 hold buffers::

  [INFO FLW-0950] grt slow: setup WNS -109.5 ps, TNS -27.4 ns, hold WNS 34.8 ps
  [INFO FLW-0950] grt fast: setup WNS 0.0 ps, TNS 0.0 ns, hold WNS 9.8 ps
  [INFO FLW-0951] grt clk slow: 11366 sinks, insertion 358.3 to 575.3 ps, skew 216.9 ps
  [INFO FLW-0951] grt clk fast: 11366 sinks, insertion 224.5 to 380.0 ps, skew 155.5 ps

The worst paths are still in scorer lane 1
(``terms.column[1].level_s1[0][12]``, -109.5 ps, and
``terms.column[2].chroma_b_term_s1``, -103.4 ps). The stage took 49 minutes
with a peak of 5.7 GB, 16 minutes of it in timing repair and 6 in global
routing.

Not started: detailed routing, because setup is not nearly met. From the
ASAP7 notes (100 minutes for a flat 59,000 cells, half in detailed route)
we expect 1.5 to 2 hours of detailed routing at this size on 8 threads.
Not checked: the ``scan_en`` net, which drives all 11,726 scan enables
unbuffered (a slew of 149 ns in the stage report), because the constraints
hold it by case analysis in the flow and repair skips it.
