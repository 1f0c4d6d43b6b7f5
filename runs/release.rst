Release run: both revisions signed off
======================================

This run continued the ECO closure run (``runs/eco_closure.rst``) in its
own clone. The base revision's routed database and its ECO stage are that
run's (commit ac397ed to the routed database, the ECO stage of commit
7a86ea7, whose scripts later commits leave as they were). From there it
ran with the scripts of commit dc81b42 (the SLVT stage with its slew pass)
and the pending list of commit bdc81b5 (empty), at eight threads:

1. the SLVT stage on the ECO stage's database (``5_5_vt.odb``, 3 minutes);
2. the ECO revision from that database: patch, placement of the new
   cells, setup and hold repair, full reroute, the SLVT stage, final report
   and GDS (72 minutes in all, 52 of them in detailed routing at a peak of
   37.9 GB);
3. the base revision's final report and GDS (8 minutes);
4. ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record``, which runs the
   sign-off command and the own checks on the base revision and then on
   the ECO revision (97 minutes). ``runs/signoff.csv`` holds both runs'
   figures.

The ECO revision's final database was older by file time than the base's
final report of step 3, which it does not read (the report only rewrote
the base's final files from the same ``5_5_vt.odb``), so its files were
touched in order ahead of step 4 to keep make from building it again.
Its layout read the base's SPEF of the ECO closure run, whose wires are
the same (the SLVT stage changes no wire; the new SPEF has the same size,
159,053,635 bytes).

Verdicts
--------

::

   SIGNOFF PASS knot_msr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS knot_msr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every own check passed on both revisions (``build/signoff/summary.txt``
and ``summary_eco.txt``: SUMMARY PASS).

==========================  =============================  =============================
Figure                      Base revision                  ECO revision
==========================  =============================  =============================
Setup, ``func`` SS          +12.8 ps                       +13.3 ps
Setup, ``shift``/capture    +513.8 ps                      +514.6 ps
Hold, worst                 +7.5 ps at FF, +8.0 ps at SS   +9.3 ps at FF, +11.9 ps at SS
Data slew                   passed (19 of 19 items)        passed (19 of 19 items)
Clock pin slew, TT          45.7 ps                        43.2 ps
Port register skew, SS      27.3 ps                        27.5 ps
Static IR drop              1.58% (11.1 mV)                1.58% (11.1 mV)
Power on the workload       150.8 mW                       150.8 mW
Cells placed                103,585                        103,659
Utilization                 52.2%                          52.2%
ECO cells added or moved    (none)                         102 added, 28 removed, 0 moved
                                                           (goal at most 200)
``clk`` insertion SS, FF    337.5 ps, 235.7 ps             337.8 ps, 235.5 ps
``clk`` skew SS, FF         62.1 ps, 45.1 ps               62.5 ps, 45.0 ps
``ring_clk`` insertion      258.9 ps, 157.0 ps             258.0 ps, 156.2 ps
``ring_clk`` skew           22.7 ps, 23.4 ps               21.9 ps, 22.5 ps
SRAM clock lead SS, FF      36.8 ps, 23.3 ps               37.0 ps, 22.8 ps
Label loop at SS            +241.3 ps                      +246.0 ps
SLVT share                  19.0%                          19.0%
Chain 19 (scan_sim)         391 flops, 0 wrong             392 flops, 0 wrong
==========================  =============================  =============================

The base revision's data slew miss of the ECO closure run (two pins at
320.5 and 320.3 ps at FF) is gone: the SLVT stage's slew pass moved ten
loads of that net to RVT, which has the least input capacitance, and the
sign-off extraction is unchanged because no wire moved
(``runs/eco_closure.rst``, Slew by input capacitance). On the ECO
revision the pass found no net over 317 ps after its full reroute.

ECO revision layout
-------------------

``flow/eco_diagonal.tcl`` on the base's ``5_5_vt.odb`` of this run:

::

   [INFO FLW-0983] patch: 94 gates and 1 register added, 16 register inputs rewired
   [INFO FLW-0987] chain 19: u_ring\/settings\[383\]$_SDFF_PP0_ between u_ring\/settings\[380\]$_SDFF_PP0_ and u_ring\/settings\[382\]$_SDFF_PP0_ (position 319), 0.0 um of hop added
   [INFO FLW-0989] 28 dead gates swept
   [INFO RSZ-0032] Inserted 7 hold buffers.
   [INFO FLW-0960] diagonal: 102 cells added, resized or moved, 183 nets changed, 81 wires removed
   [INFO FLW-0969] diagonal: wires of all 105958 routed nets removed for a full reroute
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0950] diagonal slow: setup WNS 0.0 ps, TNS 0.0 ns, hold WNS 11.9 ps
   [INFO FLW-0950] diagonal fast: setup WNS 0.0 ps, TNS 0.0 ns, hold WNS 9.3 ps

The repair also sized one new driver, ``u_ring/diagonal_28``, to INVx2
RVT for 365.8 ps at its loads on placement estimates. The SLVT stage then
moved no cell. ``make eco_count`` against the base's ``5_5_vt.odb``:
``PASS eco_count: 102 added, 0 moved, 28 removed, 0 resized; added and
moved 102 against 200``. ``make eco_equiv`` on the ECO revision's final
database: ``PASS equiv_spot: u_labeler and u_ring, 2954 points``, all
proven. The sign-off command's ``frozen`` check (ports, pins, pin order,
outline, clock tree, V7 to M9 against the base's ``6_final.odb``, the new
ring flop excepted) and its ``equiv`` check against the ECO synthesis
passed.

Not done
--------

* No single ``make signoff`` from an empty checkout has built both
  revisions: the base revision's routed database and ECO stage come from
  the ECO closure run, and the steps above were run in turn in the same
  build. A run from an empty checkout takes about six hours on this
  machine (about two to the routed database, one for the ECO stage, 1.2
  for the ECO revision and 1.6 for both sign-offs).
* The base's data slew passes by 1.2 ps at its worst pin, a margin that a
  reroute of that net would not keep.
* The ``rtl`` check rests on 20,000 random cycles for 165 of 38,372
  compare points in the scorer's squares, as its note says.
