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

Own trunk
---------

This trial was run on a branch of the flow scripts and was not kept: it
is worse than the stock tree on skew, latest sink and SRAM clocks, so
the flow still builds the stock tree below the root buffer. The figures
below come from that trial.

This run starts from the placed database of the current RTL with the scan
chains stitched (111,000 instances, nine unit gates on ``clk`` and the
settings gate on ``ring_clk``), on 4 threads. The stock tree of this
database had put all nine gates together near (200, 95) um, so each gate
drove a long wire to its registers. The first buffer below the gate took
78 ps with a slow input, and the tree builder padded the shallow branches
with delay buffers to the deepest one.

flow/clock.tcl now builds the trunk itself. The root buffer at the pin
feeds a ``BUFx16f_ASAP7_75t_L`` in the middle of the core, which feeds the
four middle gates and a west and an east ``BUFx16f``. Each gate is moved to
the centroid of its registers, pushed 3 um outside a macro where the
centroid falls on one. The 1,833 ungated registers are split into three
groups by location, each behind a ``BUFx12_ASAP7_75t_L`` tap at its
centroid. ``clock_tree_synthesis -clk_nets`` then lists the nine gated
nets, the three tap nets and the ring clock's two nets. The gate inputs
were reached at 125 to 203 ps at SS, against 131 to 276 ps in the stock
tree.

The tree builder does not balance the branches below such a trunk, so
flow/clocked.tcl measures each branch at SS and puts a chain of
``BUFx2_ASAP7_75t_R`` in front of every branch whose latest register is
early. One round added 40 buffers at 24.9 ps each (20 ps were assumed) and
overshot by up to 30 ps, and no later round can take buffers out::

  [INFO FLW-0948] branch u_repair_buffer_gate\/u_cell: SS mid 371.4 ps, 319.7 to 423.0 ps
  [INFO FLW-0948] branch u_scorer0_gate\/u_cell: SS mid 449.5 ps, 444.4 to 454.5 ps

The spread inside one branch is the larger problem: 103 ps in the repair
line buffer branch, 92 in scorer lane 1 and 101 in repair lane 0. The
latest registers there hang on leaf buffers that stand 45 to 70 um from
their clusters. A cluster of up to 60 um spans two channels across a
macro, its centre falls on the macro, and the buffer is moved to the
macro's edge::

  clkbuf_leaf_18_repair_buffer_clock  BUFx12  at 45.9 99.9   drives 31 sinks, span 57x31 um
  u_repair_buffer/next_pair[0]        SDFHx1  at 92.5 116.4  424.2 ps

A trial with clusters of 30 um cut the spread of the analysis line buffer
branch from 73 to 34 ps but widened it in the band memory (100 ps) and the
repair line buffer (79 ps) branches, so 60 um was kept for this run.

With the gates moved, the SRAM taps of clocked.tcl now choose among leaf
nets that are late, and every macro but two of the analysis line buffers
is clocked after its registers (21 to 121 ps at SS, FLW-0945). The band
macros lie within 60 um of only a few leaf nets of their branch.

This trial still carried an earlier handling of ``scan_en``, which
released it for the whole repair, and its setup repair was given a false
path from ``scan_en`` to close. The flow now releases it only for
``repair_design`` and a hold-only repair (runs/first_pass.rst).

=====================================  ===================  ===================
Figure (current RTL)                   Stock tree           Own trunk
=====================================  ===================  ===================
Insertion at SS (skew), after repair   345 to 493 (148)     355 to 514 (159)
Insertion at FF (skew), after repair   218 to 316 (98)      223 to 322 (99)
Registers only at SS, before repair    287 to 463 (176)     320 to 456 (136)
ring_clk insertion at SS (skew)        --                   277 to 298 (21)
Setup WNS, TNS at SS                   --                   -1.9 ps, 0.0 ns
Hold WNS at SS, FF                     --                   +5.0 ps, +4.8 ps
Hold buffers                           --                   5,550
Stage time, peak memory                --                   8.7 min, 2.6 GB
=====================================  ===================  ===================

The stock figures after repair are from the stage report of an earlier run
of this database. Those before repair come from our own measurement of its
snapshot (``4_1_pre_repair_hold_setup.odb``) with the M5 clock wire, using
the same mean of early and late arrival as flow/report.tcl. The stock run
here was stopped in the scan enable repair, so its slack was not measured.

Neither tree meets 350 ps or 80 ps. The latest sinks of the own trunk are
the late band macros (514 ps), and the latest registers are at 456 ps. Still
open, in order of gain:

* Leaf clusters that cross a macro. They should be split by channel before
  the tree is built, or their buffers placed in the channel of most of
  their sinks.
* The balance chain, which should take its step from the first measured
  branch and stop short of the target.
* A branch of its own for the band macros from the gate output, as noted
  above, now that the gate stands near them.

Not run: global route of this tree, and the hold buffer count (5,550, against
3,346 on the older RTL), which was not examined.
