Design review
=============

The plan was reviewed before any design work, against the requirements
alone, by working concrete cases through it. A second pass on the plan added
cases C1 to C6. Each row gives the failing case as found, its severity, the
fix that the specification now carries (or the reason for none) and the
bench run or flow run that covers it. Bench runs are named by their
``+test`` plusarg.

Serious
-------

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Case
     - Failing case
     - Fix
     - Covered by
   * - R1
     - A 64-cycle keep copy at every band end made the analysis period 8,256
       cycles. The repair stream then stalled at each band start while the
       last row waited for its lower neighbour, and those pixels saw 577
       cycles plus the pipeline, against 525.
     - The table is copied to a shadow and cleared in one cycle, keep is
       built from the shadow in the background, and the labeler interlock is
       per row. The block never stalls a stream in steady state.
     - ``workload``: ``repair_latency`` over every beat, last rows included
   * - R2
     - A 512-cycle flush before the next strip's row 0 put output band starts
       8,704 cycles apart, against 8,448.
     - The flush runs on the line buffer's own schedule and overlaps the next
       strip's row 0, which is written one pair behind the flush's reads.
     - ``workload``: back-to-back strips, ``band_cycles`` across the strip
       boundary
   * - R3
     - Shifting the ring moved every configuration bit, ``run`` included,
       through other values for about 6,400 core cycles, and a passing
       ``run`` bit could start a band on a half-shifted configuration.
     - The core freezes while the synchronized ``ring_shift`` is high, and the
       configuration's clock gate opens only from the third ring edge.
     - ``ring``: a write and a status read in mid-band, and a write in which
       a 1 passes the ``run`` position without starting the core
   * - R4
     - Synchronous reset never reached flops behind a closed clock gate. A
       ring reset left the configuration as it was, and a core reset in
       mid-band left stale roots for the next band.
     - Each domain's synchronized reset is ORed into every clock-gate enable
       of the domain. Minimum reset lengths are stated.
     - ``core_reset``, ``ring_reset``, ``both_resets`` from random start
       states at the minimum lengths
   * - R5
     - With ``run`` cleared in mid-strip, the last row of the band in flight
       was never scored, the repair stream waited forever on the growth
       interlock, and ``idle`` never rose.
     - The core stops only at a strip end. It finishes the strip with its
       flush, drains the repair stream and then raises ``idle``.
     - ``stop``
   * - R6
     - Strips of 30 um above and below 168 um macro columns did not fit a
       203 um core, and eight pin channels of 8.5 um held no rows, so most
       macros had no room for read registers or hold buffers at their pins.
     - Macro columns face each other in pairs across one shared channel of at
       least 14 um with rows. The north and south strips are about 19 um.
     - The floorplan check in CI and global-route overflow
   * - R7
     - From the middle of the north edge to the repair lanes, an RVT trunk
       with an ICGx1 came to about 380 ps of insertion delay, against 350.
     - LVT trunk buffers, ICGx4 in LVT at the trunk taps, clock wire RC on
       M5, and west and east pins clustered near the edge midpoints.
     - Insertion-delay and skew check after the tree and at sign-off
   * - C2
     - With the analysis stream four rows ahead of the repair stream in the
       set of band k, the labeler wrote macro 3 while the repair lanes read
       it, and one access was lost.
     - The band memory gives even cycles to the weight reader and odd cycles
       to the labeler. Each holds its request for at most one cycle, which
       the read-ahead and the write buffer absorb.
     - ``stalls``, with the repair stream held back so that the analysis runs
       three bands ahead
   * - C3
     - A ring access during a held output beat withdrew ``out_valid`` before
       the beat was taken.
     - The output stage is exempt from the freeze. It keeps an offered beat
       until it is taken and offers no new one while frozen.
     - ``ring``, with ``out_ready`` low across the access
   * - C4
     - The core could leave the freeze in the cycle in which the last
       shifted ``run`` value had not yet reached its synchronizer, and start
       or stop on a passing value.
     - The freeze lasts 8 ``clk`` cycles after the synchronized
       ``ring_shift`` falls, and ``run`` is sampled only outside it.
     - ``ring``: no handshake inside the stated window
   * - C5
     - Asynchronous assertion dropped ``analysis_ready`` and ``out_valid`` in
       the middle of a neighbour's cycle, inside its setup window.
     - Assertion is synchronized too. The ready and valid flops drop at a
       clock edge, and the rest of the core resets one edge later. The
       minimum reset lengths include both stages.
     - ``core_reset``, ``ring_reset``: ready and valid change only at clock
       edges
   * - C6
     - With the next strip's row 0 one cycle late, the flush read and the
       write of row 0 met in one line-buffer macro.
     - During a flush, a beat whose pair column has the parity of the flush
       read waits a cycle, and it never overtakes the flush.
     - ``stalls``: random gaps, strip boundaries included

Minor
-----

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Case
     - Failing case
     - Fix
     - Covered by
   * - R8
     - Growth can start only after the last row is labeled, so the grower's
       margin is about 600 cycles, not 1,300.
     - The growth budget counts from the keep hand-off. The grower's single
       pass takes 1,049 cycles.
     - ``workload`` (no growth stall at band starts) and ``band_cycles``
   * - R9
     - The fixed part of the repair latency is 513 cycles, since pair c of
       row r needs pair c+1 of row r+1.
     - The repair pipeline has at most 12 stages.
     - ``workload``: ``repair_latency``
   * - R10
     - A DMA that fed one band at a time deadlocked on a whole-band
       interlock.
     - The per-row interlock removes the dependency.
     - ``one_band``
   * - R11
     - A beat offered in the cycle of reset assertion was taken and lost.
     - Ready and valid drop from flops at the first edge after the
       synchronizer.
     - Reset runs, with an access in the cycle of assertion and in the first
       cycle after release
   * - R12
     - A core reset alone with ``run`` still high restarted in mid-band.
     - After a core reset the core starts only when ``run`` has gone low and
       high again.
     - ``core_reset``
   * - R13
     - A region across a band edge is split, and the part without a strong
       pixel is dropped, so the weight steps at the edge.
     - None. Upward growth is impossible with three band sets, and a
       downward-only carry would make the mask depend on the band phase. The
       interface note states the seam.
     - ``workload``: a region across the band edge, checked against the model
   * - R14
     - No mode timed ``scan_mode`` high with ``scan_en`` low.
     - A ``capture`` mode at 100 MHz.
     - Sign-off timing in ``capture``
   * - R15
     - The label loop had about one gate level to spare, and a "smaller label
       wins" rule would add about eight.
     - The merge winner is chosen by position.
     - Placed loop slack, recorded with each restructuring, and
       ``make label_loop`` on the routed database
   * - R16
     - About 10,000 scan flops and the macros' 50 ps hold were
       underestimated.
     - The outline is fixed from the measured area, and the tree may clock
       each SRAM up to 40 ps early.
     - First synthesis count and the hold-buffer count of the first tree run
   * - R17
     - Status bits sat behind the configuration's closed clock gate.
     - Status bits are on the free-running ring clock.
     - ``ring``: status read
   * - C1
     - Repeating the edge row or column put a sample of the wrong Bayer color
       into the repair window at every strip border, so blue came out as the
       mean of blue and green there.
     - Every window mirrors about the edge (column -1 takes column 1, row -1
       takes row 1), which keeps the color parity. The model follows the
       same rule.
     - ``edges``, ``workload``: motion at all four strip borders

ECO revision
------------

The diagonal rule was reviewed in the same way, against the requirements,
the plan and the interface note, before the layout change. We worked the
cases below through the rule's specification, the model, the labeler patch
and its bench runs.

Checked without a fault:

* The rule adds nothing to the label loop. The loop's logic (label choice,
  table merge and the correction of held upper roots) is unchanged by the
  patch, and the new terms load only the select, open and merge flops from
  resolve-stage registers. In an unplaced ASAP7 RVT mapping of the labeler
  at SS, 943 ps and 5% derate, the extraction into ``lookup_class_a`` with
  the marked class has +170.6 ps (+252.1 ps in the base), and the
  extraction's worst path still ends at ``lookup_class_b``.
* With the bit clear the ECO labeler is sequentially equivalent to the base
  labeler (Yosys ``equiv_induct``). The proof needs one fact from outside
  the labeler: no stored field has class code 3, because every class comes
  from a scorer lane. With the bit left out of ``join0`` the proof fails on
  ``merge0``.
* A labeler-level bench compared the patched labeler with the model on
  246 random bands, each with the bit clear and set, motion at rows 0 and
  15 and columns 0 and 1023, up to 50% gaps in the class stream, and
  overflowing bands. The kept pixels and ``label_overflow`` matched on every
  band.
* Chain 19 holds 391 ``ring_clk`` flops before the ECO and 392 after it,
  within its 799 and 800. The ``qualified`` crossing of ``u_ring.settings``
  and the three-period bound on paths from ring registers to core registers
  cover the new bit by name.

Serious
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Case
     - Failing case
     - Fix
     - Covered by
   * - E1
     - The diagonal cases miss three one-line faults in the rule's label
       choice. With any one of them in the patched labeler, the bench runs
       ``diagonal_rule`` and ``stalls`` with seed 2 on it still pass:
       ``select0_up`` gated by ``~motion_up_left`` instead of
       ``~link_up_left0``, ``select0_up_left`` taking ``motion_up_left``
       without the pixel's strength, and ``select1_up_right`` gated by
       ``~motion_up`` instead of ``~link_up_left1``. Label 0 of each probe
       band is a strong filler, so a pixel that no selection names gets
       label 0 and is kept exactly where it should be. With the rule set and
       every other pixel of the band still, each fault fails one of these
       bands:

       * (0, 10) weak, (4, 99) strong, (4, 100) weak, (5, 100) weak:
         (5, 100) must be kept and is dropped;
       * (0, 10) weak, (4, 100) weak, (4, 102) strong, (5, 101) strong:
         (0, 10) must be dropped and is kept;
       * (0, 10) weak, (4, 99) strong, (5, 100) weak, (10, 500) strong:
         (5, 100) must be dropped and is kept.
     - The ``diagonal_probe`` case holds the three bands, with the lone
       weak pixel at (0, 11) so that the reference shot samples green there.
       With flat noise the second band cannot come out of the scorer,
       because (4, 101) lies beside all three motion pixels, so four bright
       still pixels raise V around it. A wrong label choice changes one
       output pixel of its band.
     - ``edges`` and ``stalls`` with seed 4 on ``diagonal_probe`` (ECO bench,
       ``eco_more`` set). Each fault fails both runs at the pixel named
       above, as the run record Diagonal rule on the RTL shows

Minor
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Case
     - Failing case
     - Fix
     - Covered by
   * - E2
     - Setting ``diagonal_rule`` while the core runs, between two rows of a
       band, joins region 0 of the band to an unrelated region. The interface
       note promises only a mix of old and new settings for the affected
       pixels. Rows labeled with the bit clear hold label 0 in a still
       pixel 1, and ``join0`` below them retires root 0. With (0, 10) weak,
       (2, 100) weak, (3, 99) weak and (3, 100) strong, and the bit set from
       row 3, (0, 10) is kept and (2, 100) dropped. Either setting alone keeps
       (2, 100), (3, 99) and (3, 100) and drops (0, 10).
     - The interface note (Register ring) excepts ``diagonal_rule`` from the
       mix of settings: it must change only while ``idle`` is 1, and a
       change while the core runs is outside the specification.
     - No test, because the case lies outside the specification
   * - E3
     - The ECO flop makes chain 19 392 flops long, so the chain stops
       inverting. The plan puts the flop in chain 19, but no step stitches
       it: the chain script stops on a stitched design (FLW-944), and the
       chain list beside the routed base gives 391 flops, inverting. Either
       the flop stays off the chain, against full scan, or the list no
       longer matches the traced chain and the shift test.
     - Proposed: the ECO stitches the flop beside its nearest chain 19
       neighbour, rewrites chain 19 in the list as 392 flops, not inverting,
       and runs the chain check and the shift test on the ECO database.
     - ``flow/eco_diagonal.tcl`` puts the flop between ``settings[380]`` and
       ``settings[382]`` and writes chain 19 as 392 flops, not inverting.
       The shift test passed on every chain of the patched routed base at
       global route, and failed on chain 19 with the base's list
       (runs/eco_revision.rst). On the routed ECO database of the release run
       the shift test passed chain 19 at 392 flops with 0 wrong bits
       (runs/release.rst)
   * - E4
     - The sign-off ``clock_tree`` item of ``[frozen]`` counts an added flop
       as a change of the tree's sinks, so the flop that joins the ring's
       clock leaf fails it. The plan does not name the exception, and the
       ECO revision's sign-off configuration does not exist yet.
     - Proposed: the ``[frozen]`` table of ``knot_msr_eco`` lists the flop
       under ``except`` with the requirement's reason.
     - ``signoff/knot_msr_eco.toml`` lists it under ``except`` with its
       reason. The release run's ``frozen`` check passed with it
       (runs/release.rst)
   * - E5
     - The plan's 30 gates and the generic count of 4,394 to 4,407 cells do
       not size the layout patch, because a resynthesis moves by more than
       the change. Simple-gate mapping gives 4,621 cells for the base
       labeler and 4,618 for the ECO one, and an ASAP7 RVT mapping
       restructures the whole labeler (5,349 to 5,566 cells). Copying the
       fan-in cones of the 15 changed registers (``lookup_class_a``,
       ``previous_motion_a`` and the select, open and merge flops) from that
       mapping adds 123 cells, in place of 75. The ring flop, its reset
       gate, scan stitching, buffers on the bit's wire from the north strip
       and timing repair share the remaining 77 of the 200.
     - Proposed: the plan sizes the patch as that cone copy, and the layout
       change keeps unchanged cells locked so that only new cells move.
     - The patch generator reuses base nets of proved equal function, so
       the layout patch adds 95 cells (91 in the labeler, 3 in the ring and
       the flop) and sweeps 28, with no cell moved, against the budget of
       200 (``make eco_count``, runs/eco_revision.rst)

Not checked: sign-off's ``crossings`` on an ECO netlist, so whether its
structural search traces the labeler's clock gate for the new reader of the
configuration (the labeler read none before), and the routed layout
change (detailed routing, extracted timing and sign-off's equivalence).
Its placement, instance count, shift test, a proof of the labeler and the
ring, and timing on placement estimates are in runs/eco_revision.rst.
