Closure run from a clean checkout
=================================

This run took the base revision from the RTL to sign-off with the changes
that the second pass called for (runs/second_pass.rst). It is ``make
signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` from a clean clone of commit
506d091, with the power feed points of commit c3a1f7a, which were
regenerated for the fixed outline while the run was at placement (they
enter only the sign-off step).

Changes against the clean run of commit 5411b31
------------------------------------------------

* The outline is the freeze figure, die 363.85 x 228.96 um and core
  359.53 x 224.64 um, set in the flow's configuration instead of sized from
  the synthesized area. Utilization at the floorplan is 51.4% against 52%.
* Every name that the tree, scan and port scripts make is checked against
  instances and nets before it is made (flow/names.tcl, ``make
  names_test``). The tree's buffers had named their output nets like
  themselves. In the final netlist an instance and a net then share one
  name: Yosys stopped on it, and the SPEF reader took a node such as
  ``clock_leaf_140:284`` for a pin of the buffer, so 805 tree nets read as
  partly annotated in sign-off and in the flow's own report. OpenROAD, which
  reads the database and not the netlist, had every tree net annotated
  (324 unannotated drivers, all unconnected macro outputs), and the flow's
  SPEF held the full RC network of each such net, so the wires had been
  routed and extracted. Nets now take the buffer's name with ``_net``.
* The clock tree's root, trunk and gates are SLVT (BUFx16f, BUFx24,
  ICGx4), since the trunk and gates took 214 ps of 379 ps at SS in LVT.
* ``scan_en`` is a fanout tree of 367 leaf, 31 middle and 4 top buffers
  behind a buffer at its port, built after the chains are stitched, in
  place of the repair's chains of up to 57 buffers. The functional mode
  still holds it low; ``shift`` and ``capture`` leave it free, so its wire
  to every scan-enable pin is timed on the test clock within its 4.5 ns
  input budget (checked by ``make scan_timing``).
* The synthesis that keeps the RTL's register names, and the routed
  margins at global route, were in the flow already.

Stages
------

=============  ==============  ==============  ==============================
Stage          Setup WNS, SS   Hold WNS SS/FF  ``clk`` at SS (skew), FF skew
=============  ==============  ==============  ==============================
Placement      -27.2 ps        --              ideal
Clock tree     -0.1 ps         +11.1/+10.0 ps  290.2 to 343.7 ps (53.5), 43.2
Global route   -14.7 ps        +16.1/+14.8 ps  303.5 to 375.4 ps (71.9), 50.6
=============  ==============  ==============  ==============================

The placement figure is an own timing of the placed database with
placement parasitics and ideal clocks. Global route took 38 minutes, 18 of
them in the stock repair and 13 in the margin repair, which stopped short
of its 15 ps setup margin (RSZ-0062).
