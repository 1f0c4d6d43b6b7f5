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
net and one ``ring_clk`` leaf. We read this as the router taking up
wires that have no guide and not laying them again, which was not
confirmed. The option stays in the script
(``ECO_KEEP_CLOCK_WIRES=1``) and is off, so both ECO reroutes route the
tree again, as before, and ``make clock_wires`` is expected to fail on
the ECO revision until the tree's wires are kept another way. Not tried
for lack of time: keeping the clock nets' guides with their wires and
removing only the copy that the router adds, or marking the tree's nets
for the router as fixed.
