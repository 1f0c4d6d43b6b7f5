Clock wires through the ECO reroutes
====================================

The requirements freeze the clock tree of the signed base in the ECO
revision. The ECO revision's layout (``flow/eco_diagonal.tcl``) and the
base's own ECO stage (``flow/eco.tcl``) end in a full reroute
(``flow/eco_route.tcl``), which removes the wires of every net that is not
special and routes it again along its guides. The ``clk`` and ``ring_clk``
tree nets are signal nets, so the ECO revision's tree was routed anew: the
release run read 337.5 and 337.8 ps of ``clk`` insertion at SS and 62.1
and 62.5 ps of skew for the base and the ECO revision. The sign-off
command's ``frozen`` item compares the tree's cells, places and sinks, not
its wires.

The check
---------

``make clock_wires`` writes the DEF of both final databases
(``scripts/write_def.tcl``) and compares every net that the DEF marks
``USE CLOCK`` (``scripts/clock_wires.py``). Each clock net of the base must
be a clock net of the ECO revision with the same loads and the same
routing statement, wire for wire and via for via. Only a net that gains a
cell new in the ECO revision, and no other load change, may differ, and at
most one such net. It is one of the ECO revision's own checks in ``make
signoff``.

It was tried on a routed database of the platform's ``gcd`` design (six
clock nets), against itself and two altered copies:

==============================================  ===========================================================
ECO database                                    Result
==============================================  ===========================================================
The same database                               CLOCK WIRES PASS, 6 nets the same
A new flop on ``clknet_2_3__leaf_clk``, its     CLOCK WIRES PASS, 5 the same, rerouted branch:
wires removed                                   ``clknet_2_3__leaf_clk``: new load ``eco_new_flop``
The wires of ``clknet_2_3__leaf_clk`` removed   CLOCK WIRES FAIL: 1 clock nets differ (wires or vias differ)
==============================================  ===========================================================

Keeping the wires
-----------------

The first cure kept the wires of every clock net that the edits left
alone and set its guides aside, as the reroute does for nets outside a
full reroute. The base's ECO stage of the build from commit 477abe5 kept
847 clock nets that way. Its first router iteration ended at 124,960
violations, against 17,664 in the detailed route of the same database, and
the router then stopped in post-processing::

   Error: checkConnectivity break, net clock_leaf_259_net
   ...
   Error: checkConnectivity break, net clknet_leaf_1_u_ring\/settings_clock
   [ERROR DRT-0206] checkConnectivity error.

41 of the 847 kept nets were broken: leaves, taps, two branches, a fanout
net and one ``ring_clk`` leaf. The likely reading, not confirmed, is that
the router takes up wires that have no guide and does not lay them again.
The option stays in ``flow/eco_route.tcl`` (``ECO_KEEP_CLOCK_WIRES=1``)
and is off, so the base revision's own ECO stage routes its tree again, as
before. That stage may change the tree, since the base is not yet frozen
when it runs.

Holding the tree as special wires
---------------------------------

The router leaves special nets alone and treats their wires as
obstacles. ``flow/eco_route_held.tcl`` makes each clock net that the ECO
patch leaves alone special for the route: the net's wire is detached and
kept aside, a special wire with the same segments and vias (the shapes
that the wire's path iterator gives, end extensions included) takes its
place, its guides are set aside and its pins are disconnected. Every other
net is routed again along its guides. After the route the pins are
connected again, the special wire is removed and the kept wire is
attached to the net unchanged, with its guides. The ECO revision's layout
used it from commit 37f89f0 (``ECO_DIAGONAL_HOLD_CLOCK=1``) until the
FIXED wires below took its place.

With the pins left connected, the router stopped with a segmentation fault
in its access-point update (``dbITerm::setAccessPoint``), on the pins of
the special nets; with the pins disconnected it ran to the end. The test
on the same routed ``gcd`` database (four threads)::

   [INFO FLW-0941] test: 6 clock nets held with their wires, 0 routed again:
   [INFO FLW-0969] test: wires of 425 routed nets removed for a full reroute
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0942] test: 6 held clock nets given back their wires, 0 with another shape count
   clock nets with the same loads, wires and vias: 6
   CLOCK WIRES PASS

The last two lines are ``scripts/clock_wires.py`` on the DEF of the
database before and after.

On the ECO revision
-------------------

The ECO revision of the current layout (``runs/release.rst``, Third
clean-checkout run, resumed) held 853 of its 854 clock nets through the
full reroute of 103,732 nets; the one routed again is the ring leaf
``clknet_leaf_7_u_ring/settings_clock``, which gains the new flop. The
router ended at 0 violations (49.7 min, 37.9 GB peak; its first iteration
at 26,625 against 17,664 for the base's own detailed route), and every
held net came back with its shape count. ``make clock_wires`` on the two
final databases::

   clock nets: 854 in the base, 854 in the ECO revision, 594 cells new in the ECO revision
   clock nets with the same loads, wires and vias: 853
   rerouted branch: clknet_leaf_7_u_ring\/settings_clock: new load u_ring\/settings\[383\]$_SDFF_PP0_
   CLOCK WIRES PASS

The cells counted new include the fillers, which the route places again.

The sign-off command's routing check and DRC then failed: 226 routing
markers (corner spacing on M2 to M4, end-of-line keep-out and spacing on
M3 to M5, spacing on M4 and M5) and 85 DRC markers (M2.S.6 and M3.S.6 corner-to-corner spacing,
M4.S.2 and M5.S.2 spacing). Each routing marker names a held clock net and
a signal net beside it, for example ``analysis_win_pixels[488]`` and
``clock_leaf_16_net`` on M2, or ``clock_branch_labeler_3_net`` and
``u_band_memory/_0468_`` on M4. The router took the held special wires
as obstacles but did not hold the new wires to the corner-spacing and
end-of-line rules against them. Not tried yet: a keep-out around the held
shapes during the route, or a repair route of the marked signal nets
with the clock nets given back and left alone.

Holding the tree as FIXED wires
-------------------------------

The router takes a net whose wire is FIXED as a routed net that it may
neither rip up nor reroute, and its design-rule engine checks the wires
that it lays beside such a net as it checks any two routed nets.
``flow/eco_route_held.tcl`` now writes the held clock nets to DEF with
their wires marked FIXED, detaches each wire and keeps it, and reads the
DEF back, so that each held net has a FIXED copy of its own wire, its pins
and its guides for the route. It stops (FLW-0945) if a copy differs from
the kept wire, shape for shape. After the route it compares each copy with
the kept wire again, stops (FLW-0943) if the router changed any, removes
the copies and attaches the kept wires unchanged.

The same test on the routed ``gcd`` database (four threads)::

   [INFO FLW-0941] test: 6 clock nets held with FIXED copies of their wires, 0 routed again:
   [INFO FLW-0969] test: wires of 425 routed nets removed for a full reroute
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0942] test: 6 held clock nets given back their wires, 0 changed by the router
   clock nets with the same loads, wires and vias: 6
   CLOCK WIRES PASS

The router's own check (``drt::check_drc`` on the whole die, guides
removed, four threads) read the three databases as follows:

============================================  =======  ==============================================
Database                                      Markers  Of which between a clock and a signal net
============================================  =======  ==============================================
Routed ``gcd`` before the test                5        0 (one corner spacing between two signal
                                                       nets, four on one signal net's own shapes)
After the route with special wires            11       1 (corner spacing, ``_218_`` and
                                                       ``clknet_2_3__leaf_clk``)
After the route with FIXED wires              4        0 (all on one signal net's own shapes)
============================================  =======  ==============================================


The ECO revision was laid out again with the FIXED wires on the same base
(``runs/release.rst``, the ECO revision with FIXED clock wires)::

   [INFO FLW-0941] diagonal: 853 clock nets held with FIXED copies of their wires, 1 routed again: {clknet_leaf_7_u_ring\/settings_clock}
   [INFO FLW-0969] diagonal: wires of 103732 routed nets removed for a full reroute
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0942] diagonal: 853 held clock nets given back their wires, 0 changed by the router

The router took 65.9 min (its first iteration at 28,058 violations). Before
the sign-off run, ``drt::check_drc`` (four threads, guides removed) on one
window of 20 x 60 um (80 to 100 um by 20 to 80 um, where the special-wire
route had many markers) read the two routed databases as follows:

============================  =======  ==================  ============================
Route                         Markers  Between two nets    Of which with a clock net
============================  =======  ==================  ============================
Clock nets as special wires   46       15                  12
Clock nets as FIXED wires     17       3                   0
============================  =======  ==================  ============================

The rest are on one net's own shapes or between two signal nets, in both.
The sign-off command's routing check keeps fewer markers than its raw
tile reports hold (on the signed base revision, 193 raw markers in its
tile reports and none in its list); how it selects them was not read. On
the FIXED-wire route it passed (6 of 6 items, 0 markers) and DRC passed (0 judged
markers); ``make clock_wires`` on the two final databases::

   clock nets: 854 in the base, 854 in the ECO revision, 594 cells new in the ECO revision
   clock nets with the same loads, wires and vias: 853
   rerouted branch: clknet_leaf_7_u_ring\/settings_clock: new load u_ring\/settings\[383\]$_SDFF_PP0_
   CLOCK WIRES PASS

Holding every net that the patch leaves alone
---------------------------------------------

The ECO revision of the FIXED-wire route reads an SRAM clock lead 1.1 ps
above the base's at one macro, with the same clock wires
(``runs/release.rst``), because the signal wires around the tree were
routed again. ``ECO_DIAGONAL_HOLD_SIGNAL=1`` (commit 3f19847) holds every
net that the patch leaves alone with a FIXED copy of its wire, so that
only the changed nets are routed. On the routed ``gcd`` database it held
all 431 nets and gave them back unchanged. On the ECO revision of the
current layout, in the same clone, it held 853 clock nets and 103,732
other nets and routed the 342 changed nets::

   [INFO FLW-0998] diagonal: 103732 other nets held with FIXED copies of their wires; the 342 changed nets are routed

The router's first iteration ended at 398 violations (28,058 in the full
reroute), then 31, 15, 4, 3, 3, and 2 in each of the next nine
iterations; it cannot take up a FIXED neighbour to make room. Its peak
was 42.5 GB, and a first attempt beside CI was stopped by the machine's
memory (the router's process killed at 41.8 GB). The route was stopped
at the 2 violations and the option stays off; the ECO revision's
databases of the FIXED clock wires were put back. Not tried: setting the
neighbours of the remaining violations free for a second pass.
