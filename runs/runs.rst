Runs
====

The first four runs went to global and detailed placement on ASAP7 with
the full RTL, at the slow corner, with ideal clocks and placement
parasitics. Their hold is before the clock tree, so it only shows the
macros' 50 ps hold against ideal clocks. The later runs continue from one
placed database of an older RTL snapshot, with propagated clocks at SS and
FF (runs/clock_tree.rst). Their WNS and TNS are at SS, where setup binds,
and their hold is the worse of the two corners. DRC is not run before
routing.

==========================  =========  ==========  ==========  ==========  ===========  =======  =====================
Run                         Stage      WNS         TNS         Hold WNS    GR overflow  DRC      Cells, utilization
==========================  =========  ==========  ==========  ==========  ===========  =======  =====================
First placement, flat       placed     -197.7 ps   -121.0 ns   -2.2 ps     0            --       16,025 um2, 52.5%
Flat synthesis              placed     -179.6 ps   -179.8 ns   +0.2 ps     not run      --       12,759 um2, 52.3%
Hierarchical synthesis      placed     -72.6 ps    -6.1 ns     -5.2 ps     not run      --       13,344 um2, 51.6%
Hierarchical, later RTL     placed     -148.5 ps   -37.2 ns    -4.9 ps     0            --       13,338 um2, 51.8%
Tree, root buffer           cts        -62.2 ps    -13.3 ns    +0.9 ps     --           --       seed placement
Tree, leaf clusters 30      cts        -61.3 ps    -9.4 ns     +6.1 ps     --           --       seed placement
Global route of that tree   grt        -109.5 ps   -27.4 ns    +9.8 ps     0            --       seed placement
Row parity copies           placed     +3.8 ps     0           -4.4 ps     not run      --       13,502 um2, 51.4%
Scan chains, SI on QN       placed     -26.8 ps    -0.2 ns     -3.6 ps     not run      --       13,502 um2, 51.5%
Scan chains, hop buffers    placed     +4.3 ps     0           -3.9 ps     not run      --       13,502 um2, 51.5%
Scan chains, 6 threads      placed     +4.2 ps     0           -3.9 ps     not run      --       13,502 um2, 51.5%
Tree, current RTL           cts        -0.1 ps     0           +10.0 ps    --           --       SS 313-495 ps, skew 181 ps
Global route of that tree   grt        -0.6 ps     0           -1.4 ps     0            --       M2 at 22.1%
Detailed route, final       final      -1.2 ps     -5.2 ps     -7.3 ps     0            0        13,966 um2, 52.5%
Register names kept         floorplan  not run     not run     not run     not run      --       13,392 um2, 52%
Tree by lane, SRAM on tree  cts        -0.2 ps     0           +10.1 ps    --           --       SS 283-443 ps, skew 160 ps
Tree by lane                cts        0.0 ps      0           +10.0 ps    --           --       SS 320-379 ps, skew 60 ps
Clean checkout, tree        cts        -1.7 ps     0           +10.0 ps    --           --       SS 333-512 ps, skew 179 ps
Clean checkout, global      grt        -0.6 ps     0           +9.9 ps     0            --       SS 342-533 ps
Clean checkout, final       final      -14.6 ps    -0.19 ns    -71.9 ps    0            0        13,980 um2, 52.6%
Names kept, stock tree      grt        -68.9 ps    -1.3 ns     +1.6 ps     0            --       stopped at route
Names kept, tree by lane    grt        -82.6 ps    -1.4 ns     +9.2 ps     0            --       SS 317-414 ps
Tree by lane, margins       final      +17.0 ps    0           -35.7 ps    0            0        805 clock nets unextracted
Closure run, placed         placed     -27.2 ps    -0.6 ns     --          --           --       13,712 um2 routed, 51.4%
Closure run, tree           cts        -0.1 ps     0           +10.0 ps    --           --       SS 290-344 ps, skew 54 ps
Closure run, global         grt        -14.7 ps    0           +14.8 ps    0            --       SS 304-375 ps, skew 72 ps
Closure run, final          final      -11.7 ps    -0.03 ns    -2.8 ps     0            0        52.2%, SS 274-338 ps
Closure run, ECO stage      final      -0.9 ps     0           +7.3 ps     0            42,091   GDS misses 12 M2 shapes
ECO closure, global         grt        -14.7 ps    0           +14.8 ps    0            --       SS 304-375 ps, skew 72 ps
ECO closure, ECO reordered  final      -3.9 ps     0           +7.5 ps     0            42,334   GDS misses 12 M2 shapes
ECO closure, final          final      +12.8 ps    0           +7.5 ps     0            0        52.2%, SS 275-338 ps
Release, base               final      +12.8 ps    0           +7.5 ps     0            0        52.2%, SIGNOFF PASS
Release, ECO revision       final      +13.3 ps    0           +9.3 ps     0            0        52.2%, SIGNOFF PASS
Release clean, base         final      +9.3 ps     0           +7.6 ps     0            0        slew 0.3481 ns, FAIL
Release clean, ECO          final      +1.4 ps     0           +9.1 ps     0            0        slew 0.3479 ns, FAIL
Second clean, first cure    final      -15.3 ps    -0.0 ns     +6.5 ps     0            0        slew 456.5 ps, stopped
Second clean, second cure   final      +0.3 ps     0           +7.1 ps     0            0        base SIGNOFF PASS
Third clean, tree           cts        0.0 ps      0           +10.0 ps    --           --       SS 283-343 ps, skew 61 ps
Third clean, global         grt        0.0 ps      0           +14.9 ps    0            --       SS 287-366 ps, skew 78 ps
Third clean, final          final      -11.0 ps    -0.01 ns    -3.2 ps     0            0        base SIGNOFF FAIL (slack)
Third clean, clock stage    final      +2.7 ps     0           +1.75 ps    0            0        base SIGNOFF PASS
Third clean, ECO revision   final      +8.9 ps     0           +8.5 ps     0            85       ECO FAIL (routing, drc)
Third clean, ECO, FIXED     final      +4.55 ps    0           +7.8 ps     0            0        ECO SIGNOFF PASS
Third clean, SRAM buffers   final      +2.7 ps     0           +1.75 ps    0            0        base SIGNOFF PASS
Third clean, SRAM, ECO      final      +4.55 ps    0           +7.8 ps     0            0        ECO SIGNOFF PASS
==========================  =========  ==========  ==========  ==========  ===========  =======  =====================

Cells are the synthesized standard cells with scan flops, before
placement. The two scan rows are the RTL of commit e692635 with the chains
stitched after global placement (see the record on scan chains). Utilization counts cells, taps and macros over the core after
detailed placement. At the floorplan every run was within 0.4 points of
52%. The flat and hierarchical rows come from one RTL snapshot, placed
side by side (see the record on hierarchical synthesis). Global-route
overflow is from a trial global route of the placed database, which used
at most 21% of any layer.

The row ``Detailed route, final`` comes from the sign-off run on the final
database, with its own extraction: setup at SS and hold at FF in ``func``,
and the DRC count of the kit's deck. In ``shift`` and ``capture`` one
reset path misses hold by 79.8 ps (runs/first_pass.rst). Its cell area and
utilization are the placement check's figures for the final database.

The row ``Register names kept`` is the synthesis that keeps the RTL's
register names, taken to the floorplan only for the ``rtl`` check (see the
record on register names). Its utilization is the floorplan's.

The ``Clean checkout`` rows are the sign-off run from a clean checkout of
commit 5411b31 (runs/clean_signoff.rst); its final row is sign-off's, with
hold the worst of all modes. The ``Names kept`` rows are runs/register_names.rst,
and ``Tree by lane, margins`` is runs/second_pass.rst.

The ``Closure run`` rows are the clean clone of commit 506d091
(runs/closure.rst): its placed row is an own timing with placement
parasitics and ideal clocks, and its final row is sign-off's, setup at SS
and hold at FF in ``func``.

The ``ECO closure`` rows are runs/eco_closure.rst: the clean clone of
commit ac397ed to the routed database, then the ECO and SLVT stages. The
``ECO reordered`` row is the flow's report of the first ECO stage database
(its setup before the SLVT stage) with the DRC of its GDS, and the final
row is sign-off's, with its one miss of 2 data pins at 0.3205 ns at FF.

The ``Release`` rows are runs/release.rst: the SLVT stage with its slew
pass on the ECO closure run's ECO database, the ECO revision's layout on
that database, and sign-off of both revisions (setup at SS and hold at FF
in ``func``). The ``Release clean`` rows are the clean-checkout run of
runs/release.rst, whose ``signoff run --record`` wrote
runs/signoff_clean_checkout.csv; each revision failed data slew at one
pin.

The ``Third clean`` rows are the run of runs/release.rst with the
corrected port permits (commit eae58ec); its final row is the sign-off
command's, setup at SS and hold at FF in ``func``. The ``clock stage`` and
``ECO revision`` rows are the same clone resumed with the clock stage
(runs/clock_stage.rst) and the ECO revision laid out on it, first with
the clock nets held as special wires and then (``ECO, FIXED``) with FIXED
copies of their wires (runs/clock_wires.rst); their DRC column is the
sign-off command's count of judged markers. The ``SRAM buffers`` rows are
both revisions again after the clock stage's second list change
(runs/clock_stage.rst), which gave every own check a pass.
