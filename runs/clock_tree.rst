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

Tree by lane
------------

This run takes the placed database of commit 5411b31 (placement redone
once for the scan input buffers) through ``make cts`` on 4 threads, with
both corners loaded. SS and FF figures are from the stage report
(FLW-0950, FLW-0951). TT figures, clock pin slew and the SRAM lead come
from a measurement of the stage's database with one corner loaded at a
time, on placement parasitics with the M5 clock wire. The SRAM lead is
the clock report's: the mean register arrival in the channel that the
macro's pins face, less the macro's own arrival. The first pass is
measured the same way on its own stage database. Macro figures rest on
the typical SRAM model and are estimates.

Cause
~~~~~

We read the first-pass tree buffer by buffer, before its timing repair.
Its registers alone reached 345 to 463 ps at SS, and four things set that:

* The tree builder put all nine unit gates within 50 um of the middle of
  the core and balanced them with delay buffers in front of the gates, so
  the gate inputs were reached at 131 to 276 ps (seven delay buffers in
  front of the scorer lane 0 gate). Each gate then drove a wire of 6 to
  33 ps to the root of its branch, up to 140 um away. The scorer lane 1
  gate stood at (199, 100) um, with its registers around (151, 148) um.
* Leaf clusters crossed macros and lanes. Two repair lane 0 leaves spanned
  97 and 108 um. The first holds ``u_repair0/valid_pipe[0]``, the pin that
  failed the TT slew check at sign-off::

    clkbuf_leaf_15_repair0_clock  BUFx12 at (167, 61) um, 23 registers over x = 126 to 223 um, 121.8 ps at SS

* The 1,841 ungated registers, in both edge strips and in the middle, hung
  on one H-tree over the whole core. Its latest leaf at (344, 27) um was fed
  from a branch point at (119, 100) um through two long-wire buffers and
  reached its registers at 463 ps.
* Inside one branch the registers spread by up to 73 ps (grower), 68 ps
  (repair line buffer) and 67 ps (scorer lane 1), the ungated ones by
  117 ps.

Fix
~~~

flow/clock.tcl now builds the clk tree before the tree builder runs, and
hands the tree builder only the ring clock's two nets (``-clk_nets``). The
macro columns split the core into lanes: the edge strips, the pin channels
and the middle, with the north and south strips above and below the
columns. Each unit gate is a branch, and the ungated registers form one
branch for each side of the trunk. A branch is built from the bottom up:

* its registers in one lane are cut into parts of at most 40 um and 200
  registers, each behind a tap, and each part into leaves of at most 24
  registers within 30 um. A lane with fewer than 48 registers of a branch
  hangs its leaves on the nearest tap of that branch if one is within 50 um;
* the taps are grouped into branch buffers, at most six taps within 80 um;
* the gate stands at the centroid of its branch buffers, with a fanout
  buffer beside it where it drives more than one. An ICGx4 driving four
  branch buffers across the core took 79 ps at SS, against 33 ps for the
  gate and 24 ps for the fanout buffer;
* the trunk is a centre buffer below the pin at mid height and side
  buffers in the west channel, in the middle and in the east channel, each
  driving at most three gates or ungated branch buffers.

Trunk and gates are LVT (``BUFx24``, ``ICGx4``), as the plan asks. The
plan says nothing of the leaves, so everything below the gates is SLVT
(``BUFx16f`` for fanout and branch buffers, ``BUFx12f`` for taps and
leaves). At 20 to 25 fF the ``BUFx12f`` takes 25 ps at SS against 37 ps
for an LVT ``BUFx12``. The SLVT share at the stage is 18.0% of 101,531
cells. The tree of clk has 841 cells: 7 trunk, 7 fanout, 33 branch and
100 tap buffers, 546 leaves, 5 SRAM branch buffers, 20 SRAM clock buffers
and 123 pad buffers.

flow/clocked.tcl then balances the tree at SS against its latest tap, by
pad chains of ``BUFx2_ASAP7_75t_L`` (17.3 ps each at SS). Each branch
buffer first takes the pad that its latest tap needs, then three rounds pad
the taps with the step measured on each tap::

  [INFO FLW-0948] clock balance tree round 3: 76 pad buffers at branches, 61 at taps, target 355.7 ps at SS, worst tap off by 13.1 ps

The unpadded tree reached its registers at 201 to 367 ps at SS. Its
latest path runs through the repair line buffer gate, and the trunk alone
takes 184 ps of it, against the plan's 155 ps for root and trunk::

  clock_trunk_centre           BUFx24_L    (181, 114)  fanout 6   45.3 ps, input at  56.6 ps
  clock_trunk_west_0           BUFx24_L    (88, 114)   fanout 3   46.4 ps, input at 122.5 ps
  u_repair_buffer_gate/u_cell  ICGx4_L     (123, 65)   fanout 1   29.9 ps, input at 183.7 ps
  clock_fanout_repair_buffer   BUFx16f_SL  (123, 65)   fanout 6   28.2 ps, input at 213.9 ps
  clock_branch_repair_buffer_5 BUFx16f_SL  (188, 97)   fanout 2   30.6 ps, input at 262.2 ps
  clock_tap_56                 BUFx12f_SL  (151, 79)   fanout 6   25.9 ps, input at 301.0 ps
  clock_leaf_302               BUFx12f_SL  (180, 111)  fanout 16  24.2 ps, input at 336.5 ps

The SRAMs no longer tap the tree's own nets. The four macros of a channel
share an SRAM branch buffer on the fanout net of their gate, with a
``BUFx8`` beside each clock pin, and the branch buffer is padded so that
the group's leads at SS and FF centre on 20 ps. The taps are then balanced
again for the load that the SRAM branch buffers add.

Results
~~~~~~~

=================================  ======================  ======================
Figure                             First pass              Tree by lane
=================================  ======================  ======================
clk insertion at SS (skew)         313.5 to 494.7 (181.2)  319.6 to 379.4 (59.8)
clk insertion at TT (skew)         237.0 to 379.3 (142.3)  252.8 to 305.7 (52.8)
clk insertion at FF (skew)         193.6 to 315.7 (122.1)  212.6 to 265.7 (53.1)
SRAM lead at SS                    -90.6 to +104.6 ps      +9.7 to +39.0 ps
SRAM lead at TT                    -64.0 to +87.6 ps       -0.2 to +26.8 ps
SRAM lead at FF                    -49.3 to +78.8 ps       -6.1 to +23.1 ps
Clock pin slew, SS / TT / FF       121.7 / 111.9 / 108.6   36.1 / 30.3 / 28.1
Pins over 60 ps, SS / TT / FF      90 / 34 / 32            0 / 0 / 0
ring_clk at SS (skew)              246.6 to 262.6 (16.1)   276.6 to 297.6 (21.0)
Setup before repair at SS          -89.9 ps, 171 ends      -55.0 ps, 128 ends
Setup WNS, TNS at SS               -0.1 ps, 0              0.0 ps, 0
Hold WNS at SS, FF                 +10.7, +10.0 ps         +10.0, +10.0 ps
Hold buffers (functional, shift)   4,062 + 3               2,424 + 6
Stage time, peak memory            7.5 min, 2.6 GB         9.2 min, 2.6 GB
=================================  ======================  ======================

Skew is met at every corner with the macro pins included, and so is the
clock pin slew with a wide margin. Insertion is met at TT and FF and missed
at SS by 29 ps. The leads above never exceed 40 ps. Against the earliest
register at its pins, which flow/clocked.tcl reports (FLW-0945), eight
macros of band sets 1 and 2 and two repair line-buffer macros are clocked
2.1 to 13.3 ps after their registers at FF, and one band macro 0.2 ps
after them at SS.

Still missed: insertion at SS. The unpadded tree is already at 367 ps,
and the trunk and gates, which stay LVT by the plan, take 214 ps of its
latest path. The balance ends 24 ps above its target of 355.7 ps. The
worst tap was 13 ps off the target after the tree rounds and 22 ps after
the SRAM branch buffers loaded the fanout nets. An SLVT trunk or fewer
trunk stages would be the next step. Neither was tried.

Failed attempts
~~~~~~~~~~~~~~~

Each was run on the same placed database through the balance, without
timing repair. Figures are the latest unpadded tap at SS unless stated.

* Gates at their register centroids driving their taps directly: the
  gates took 46 to 125 ps, and the latest unpadded tap was at 499 ps.
* One branch buffer for each gate: 419 ps. The branch buffer of scorer
  lane 1 drove 19 taps over 150 um, and its wire to a tap 100 um away took
  76 ps.
* Gates beside their side buffer instead of at their branch centroid:
  381 ps against 366 ps, because the fanout buffer then drove 100 um of
  unbuffered wire.
* A centre buffer driving all gates with no side buffers: 390 ps. The
  wire to the grower gate took 107 ps.
* Side buffers for at most two loads instead of three: 354 ps, and the
  latest register after the balance at 379.6 ps against 379.4 ps, so no
  gain.
* The tree builder's long-wire repair (``-repair_clock_nets``) also
  buffered the branch nets of this tree, which hid taps from the branch
  pads and overpadded scorer lane 1. It is now left out.
* SRAM taps on the tree's own nets, as before (full stage run, commit not
  kept): a pad buffer with the wire to a macro slowed its branch by 70 ps,
  and clk reached 283.1 to 443.0 ps at SS (159.9 ps of skew), with setup
  at -0.2 ps after repair. Limited to branch and tap nets, the band macros
  came 10 to 51 ps after their registers. The SRAM branch buffer beside
  the fanout buffer, instead of at the macros, clocked band set 2 up to
  27 ps after its registers.

Not run: global and detailed route of this tree and the sign-off clocks
check, so the routed figures are not known. The first pass came out 8%
faster at the final report than at this stage. Port skew was not checked.
