ECO revision layout
===================

The diagonal rule reaches the layout as a script on the base database. The
RTL, the flow scripts and the base database stay as they are. The ECO
revision's RTL is synthesized on its own, and the fan-in cones of the
registers whose next state it changes are copied into the base database.
This record covers the patch up to the incremental global route. The
detailed route, final report, sign-off and views of the ECO revision are
in runs/release.rst.

Steps
-----

===================  ==========================================================
Target               What it does
===================  ==========================================================
``eco_synth``        The patched RTL of ``build/eco`` through the flow's own
                     synthesis, register-name hook and scan swap, under
                     ``FLOW_VARIANT=eco``. It writes ``eco/1_2_yosys.v`` and
                     keeps the hierarchical netlist as ``eco_mapped.v``.
``eco_patch``        Writes the netlist and cell locations of the database to
                     patch, and runs ``eco/patch_cells.py`` on both syntheses
                     and that netlist.
``eco_layout``       ``flow/eco_diagonal.tcl`` on the database to patch, with
                     ``ECO_DETAILED_ROUTE=0`` to stop after the global route.
``eco_count``        Cells added, removed, resized and moved against the base,
                     against the requirement's 200 added or moved.
``eco_timing``       Placement-estimate timing with the patch's endpoints.
``eco_equiv``        Yosys proof of the labeler and the ring against
                     ``eco/1_2_yosys.v``, register by register.
===================  ==========================================================

``make eco_synth`` took 4 min 0 s on four cores, 3 min 22 s of it in the
Yosys mapping step.

The patch generator compares the next-state functions of every register,
macro input and output port of the two syntheses by simulation and names
the endpoints that differ. It then walks each changed endpoint's cone in
the ECO netlist back to registers, ports and macro pins of the database.
Where a database net carries the same function as a net of the cone, or its
complement, that net is used (through one new inverter for a complement)
and the walk stops there. Every such match is proved by an exhaustive
comparison over the cut points of both cones, at most 22 of them, and a
match that cannot be proved is copied. Gates of the database whose every
load is a rewired register input or another such gate are swept.

Changed registers
-----------------

The generator found the 16 endpoints that the patch implies and no other.

=====================================  =================================================
Register                               Change
=====================================  =================================================
``u_labeler.lookup_class_a[1:0]``      Marked class 3 for a still upper pixel 2c+1
``u_labeler.previous_motion_a``        Held for strong pixels only with the rule set
``u_labeler.select0_up_left``,         Links that the rule may cut, and ``join0``
``select0_up``, ``select0_up_right``,  and ``join1`` in ``merge0``
``open0``, ``merge0``
``u_labeler.select1_left``,            Still pixel 1 takes pixel 0's label, and the
``select1_up_left``, ``select1_up``,   pixel 1 links
``select1_up_right``, ``open1``,
``merge1``
``u_ring.overflow_bit``                Shifts from position 383 in place of 382
``u_ring.settings[383]``               New, ``diagonal_rule``
=====================================  =================================================

``select0_left`` keeps its function, so it is not touched.

Size of the patch
-----------------

On every database of the base run below, the patch is the same:

=========================  ===========  ====================
                           Cone copy    Cone copy with
                           alone        reused nets
=========================  ===========  ====================
Gates in ``u_labeler``     191          91
Gates in ``u_ring``        16           3
Flop                       1            1
Reused database nets       0            61 (15 inverted)
Gates swept                86           28
=========================  ===========  ====================

The 91 labeler gates include the read of bit 7 of the field of upper pixel
2c, a 16-way selection that the base has no net for. The design
review's estimate (E5) was 123 labeler cells for the plain cone copy. The
diagonal_rule inverter drives about 100 um of wire from the ring to the
labeler and saw 366 ps at its loads as ``INVx1``. The layout step sizes up
new gates over 300 ps at the slow corner, which made it ``INVx2``, so no
buffer was added.

Layout
------

* The new gates start at the centroid of the cells on their nets (nets of
  over 30 pins left out) and settle over twelve passes. Every cell that the
  patch left alone is locked for the detailed placement. The placement
  moved the new cells by 48.0 um in all, at most 13.0 um.
* ``u_ring/settings[383]$_SDFF_PP0_`` is an ``SDFHx1_ASAP7_75t_L``, the
  swap of the ECO synthesis' ``DFFHQNx1_ASAP7_75t_L``. It takes the clock
  leaf of ``settings[382]`` (``clknet_leaf_9_u_ring/settings_clock``) and
  the ``scan_en`` leaf of its nearer chain neighbour, ``settings[380]``
  (``scan_enable_leaf_83_net``). It stands beside ``settings[382]``.
* Chain 19 takes the flop at position 319, between ``settings[380]`` and
  ``settings[382]``, the pair to which it adds the least wire. The chain
  list beside the output gives chain 19 as 392 flops, not inverting.
* The constraints are read after the edits, so the ring's register lists
  in the written SDC hold the new flop.

Runs
----

All runs used the base run of commit ac397ed, on copies of its
``4_cts.odb``, ``5_1_grt.odb`` and ``5_route.odb``, with
``ECO_DETAILED_ROUTE=0``. The patch and the places of the new cells came
out the same on all three. The figures are from ``5_route.odb``,
where the layout step took 1 min 57 s and 4.4 GB. It removed the fillers
before the edits.

``make eco_count`` on the patched ``5_route.odb``, then with the budget
lowered to 90 to see it fail::

   added    u_ring/settings[383]$_SDFF_PP0_                    SDFHx1_ASAP7_75t_L       (143.370, 91.800)
   added    u_ring/diagonal_28                                 INVx2_ASAP7_75t_R        (189.756, 116.910)
   ...
   removed  u_ring/_1647_                                      AO21x1_ASAP7_75t_SL      (153.900, 122.850)
   PASS eco_count: 95 added, 0 moved, 28 removed, 0 resized; added and moved 95 against 200

   FAIL eco_count: 95 added, 0 moved, 28 removed, 0 resized; added and moved 95 against 90

Fillers are left out of the count, because the detailed route places them
again.

Timing is on placement estimates for every net (``make eco_timing``),
because the incremental global route holds routes for the 170 changed nets
alone:

==============================================  ================  ===================
Figure (``5_route.odb``, placement estimates)   Base              Patched
==============================================  ================  ===================
Worst setup slack, slow / fast                  +10.2 / +175.9    +10.2 / +175.9
Worst hold slack, slow / fast                   +11.3 / -58.7     +11.3 / -58.7
Patch endpoints, setup, slow                    +214.3            +198.5
Patch endpoints, hold, fast                     +30.1             +28.6
From ``diagonal_rule``, setup / hold, fast      none              +2,524.3 / +42.6
Label loop (``make label_loop``), slow          +233.0            +233.0
==============================================  ================  ===================

Slacks are in ps. The fast-corner hold misses are the base's, on scan-in
pins of scorer lane 0 and the output stage, and no path of the patch is
among them. The patch adds no loop delay: the select, open and merge
registers are fed from resolve-stage registers, and the loop's registers
and slacks are unchanged. No pin breaks the slew, capacitance or fanout
limits, in either database.

``make scan_sim`` on the patched ``5_route.odb`` with the new chain list
shifted every chain correctly. On the patched ``4_cts.odb`` with the base's
chain list it failed::

   PASS chain 19: 392 flops on ring_clk, not inverting, 512 bits compared, 0 wrong
   20 of 20 chains shift correctly

   FAIL chain 19: 391 flops on ring_clk, inverting, 512 bits compared, 240 wrong, first after shift edge 394

``make eco_equiv`` proved every register of the labeler and the ring of
the patched ``5_route.odb`` equal to ``eco/1_2_yosys.v``, 2,954 points
(the D input and the stored state of each), in under 3 min. On the
unpatched ``4_cts.odb`` it failed with 30 unproven points, the changed
registers and the registers that they feed. The check holds ``scan_en`` low
and pairs registers by name, so it takes the registers of the other units
as equal.

On the signed base
------------------

The layout script now reads the base's final extraction in place of an
extraction of its own, which would reorder the wires that a route of the
changed nets keeps (runs/eco.rst, Cause of the GDS fault), and repairs
setup and hold to the base ECO stage's margins before the route. With
``ECO_BASE_ODB`` at the ECO closure run's SLVT-stage database
(``5_5_vt.odb``, the one behind its final database) and
``ECO_DETAILED_ROUTE=0``, the patch came out the same, and the repair added
7 hold buffers on the extracted wires::

   [INFO FLW-0983] patch: 94 gates and 1 register added, 16 register inputs rewired
   [INFO FLW-0987] chain 19: u_ring\/settings\[383\]$_SDFF_PP0_ between u_ring\/settings\[380\]$_SDFF_PP0_ and u_ring\/settings\[382\]$_SDFF_PP0_ (position 319), 0.0 um of hop added
   [INFO FLW-0989] 28 dead gates swept
   [INFO RSZ-0032] Inserted 7 hold buffers.
   PASS eco_count: 102 added, 0 moved, 28 removed, 0 resized; added and moved 102 against 200

Its report at global route times every net on placement estimates, which
read hold at FF 58 ps short on the unpatched base as well, so it says
nothing of the routed timing.

Not done here
-------------

The detailed route, final report, sign-off and views of the ECO revision
were run later, in the release run (runs/release.rst).
