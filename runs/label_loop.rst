Label loop
==========

The labeler's loop (label choice of both pixels, both merges and the
correction of the held upper roots) must close in one cycle. Each
restructuring was judged on the labeler alone: Yosys synthesis, then an
OpenROAD floorplan, global placement, ``repair_design`` and
``repair_timing`` with placement parasitics, RVT only, at the slow corner
with a 943 ps clock, 30 ps of uncertainty and 5% derate, with an ideal
clock. Each step was placed at three densities, so each figure is a range.
"Pre" is before ``repair_timing``, "post" after it.

======  =====================================================================  ================  ================
Step    Change                                                                 Loop pre (ps)     Loop post (ps)
======  =====================================================================  ================  ================
v1      Baseline as first written                                              -61.9 to -39.1    +0.2 to +24.1
R1      Strong flag per entry, ORed by root at the keep build                  -39.0 to -1.9     +5.2 to +28.2
R2      Shadow takes the registered table, the last pair applied later         -79.7 to +28.3    +10.7 to +29.0
R3      Strong update one cycle after the loop                                 +23.3 to +66.7    +23.3 to +89.2
R4      Upper-label lookup a stage earlier, then two renames                   +86.8 to +116.6   same as pre
R4b     Reads issued in the same cycle when in slot, lookup in its own stage   +9.8 to +67.4     same as pre
R5      Keep build's first turn registered, off the loop                       +95.2 to +127.9   same as pre
Final   R5 with clean-up, 64 entries                                           +31.9 to +63.5    same as pre
Final   32 entries                                                             +129.1 to +135.4  same as pre
======  =====================================================================  ================  ================

The loop logic is the same from R4 on, so the spread of those rows is
synthesis and placement variation. R4 alone left the field extraction at
about -80 ps, which R4b fixed. The loop needs no SLVT: asking
``repair_timing`` for 150 ps of margin reached +148 ps in RVT with 73
extra cells. In the full placement of commit 2d77183 the labeler's worst
endpoint has +236.6 ps (runs/port_paths.rst lists the design's worst
paths), so the loop closes at 1.06 GHz with no added latency at this stage.

Routed database
---------------

``make label_loop`` (scripts/label_loop.tcl) times the loop on the final
database. It reads the slow libraries, the database, the func constraints
with propagated clocks and the SS parasitics, which are sign-off's own
extraction where a run left it and the flow's ``6_final.spef`` otherwise.
``LOOP_ODB`` and ``LOOP_SPEF`` can name another run's files. The loop
registers are found by their RTL names under ``u_labeler``, followed by
any bit index and the cell suffix of synthesis:

============  ==============================================================
Group         Registers
============  ==============================================================
Label choice  ``select0_left``, ``select0_up_left``, ``select0_up``,
              ``select0_up_right``, ``open0``, the same five for pixel 1,
              ``next_free``, ``table_full``, ``out_field0``, ``out_field1``
Merge         ``merge0``, ``merge1``, ``root``
Bypass        ``upper_root``, ``raw_a``, ``raw_b``, ``previous_merge0``,
              ``previous_merge1``, ``previous_loser0``, ``previous_loser1``
============  ==============================================================

The figure is the worst setup slack of any path that starts at one of these
234 flops and ends at the D pin of one of them. SI pins are left out, because
the func constraints still time the shift paths between neighbours in a
chain. The script stops with status 2 when a name matches no register, when
the SPEF is missing or empty, or when a driver in the data cones of the
loop registers or on their clock paths has no or partial parasitics. It
exits with status 1 when the slack is negative. ``make signoff`` runs it
with the project's other checks.

We measured the loop on the routed database of the second pass (commit
4edf623), flow extraction. The database was read in place and not written.

With ``6_final.spef`` as the flow wrote it, the check stops::

  INFO unannotated clock_leaf_137/Y (clock, partially unannotated drivers)
  INFO unannotated clock_tap_27/Y (clock, partially unannotated drivers)
  ...
  ERROR 47 drivers on the loop have no or partial parasitics

Sign-off's ``SS.spef`` of the same run stops in the same way. It differs
from the flow's file only in its date line, so the two extractions are the
same, and the wire of the tree is in both. The tree script names each
buffer's output net after the buffer (``clock_leaf_140``), and the SPEF
reader takes an internal node such as ``clock_leaf_140:284`` for a pin of
that instance (STA-1652, "pin clock_leaf_10:284 not found"). So 805 drivers
of the tree are only partly annotated, 47 of them on the loop's clock
paths. For the figure we renamed the 821 nets that have the name of an
instance to ``<name>_net`` in a copy of the database under /tmp, with
``dbNet rename``, and changed their 821 entries in the SPEF's name map to
match. Nothing else changed, and the check then finds every driver on the
loop annotated.

=============================  ============  ===============================  =========
Tree parasitics                Launch clock  Worst loop path                  Slack
=============================  ============  ===============================  =========
As read, 47 drivers partial    262.8 ps      ``upper_root[3][4]`` to          +280.7 ps
                                             ``root[6][3]``
Complete, nets renamed         337.7 ps      ``table_full`` to                +275.0 ps
                                             ``root[17][3]``
=============================  ============  ===============================  =========

The first row comes from a copy of the script in which the parasitic check
only warns. Without the tree's wire the labeler's clocks arrive 70 to 75 ps
early at launch and capture alike, so the slack moved by 5.7 ps only. The line of record is::

  PASS label_loop: worst setup slack +275.0 ps at a 943 ps clock, from u_labeler/table_full$_SDFFE_PP0P_/QN to u_labeler/root[17][3]$_SDFFE_PP0P_/D

The loop therefore closes at 1.06 GHz on the routed database with 275.0 ps
to spare. It is timed as the RTL has it, one cycle from register to
register, so no latency was added.

The worst path starts at ``table_full``, which picks the new label, and
ends in the merge multiplexer of one table entry. Two gates with fanouts of
9 and 10 and two placement buffers with 13 and 15 loads carry the label to
the 32 entries, and they take most of the time:

==================================  ===============  ======  ========  =======
Stage                               Cell             Fanout  Delay ps  Time ps
==================================  ===============  ======  ========  =======
Clock to ``table_full``             tree, 10 stages          337.7     337.7
``table_full`` CLK to QN            SDFHx1           9       93.0      430.7
Two gates                           AND2x2, AO21x1   1, 2    93.0      523.7
Label fanout                        OA211x2          9       80.5      604.3
Label fanout                        OAI21x1          10      84.6      688.8
Placement buffer                    BUFx5            13      70.8      759.6
Placement buffer                    BUFx3            15      81.0      840.7
Merge multiplexer                   OA211x2, OA21x2  1, 1    92.4      933.1
==================================  ===============  ======  ========  =======

The capture clock reaches ``root[17][3]`` at 290.4 ps, 47.3 ps before the
launch clock, of which reconvergence gives back 29.4 ps. With 30 ps of
uncertainty and 24.7 ps of setup the required time is 1208.2 ps.

The worst path into each group of loop flops, from the loop:

===================  ====  ========  ==========================
Register             Bits  Slack ps  From
===================  ====  ========  ==========================
``root``             160   +275.0    ``table_full``
``upper_root``       20    +310.3    ``upper_root[2][1]``
``raw_a``            5     +410.9    ``root[0][0]``
``out_field1``       7     +411.4    ``table_full``
``raw_b``            5     +445.2    ``root[31][3]``
``out_field0``       7     +445.5    ``table_full``
``next_free``        5     +548.4    ``open1``
``previous_loser0``  5     +576.3    ``upper_root[2][1]``
``previous_loser1``  5     +577.4    ``upper_root[3][4]``
``previous_merge1``  1     +603.9    ``merge1``
``previous_merge0``  1     +646.2    ``merge0``
``table_full``       1     +649.4    ``open1``
===================  ====  ========  ==========================

The select, open and merge flops are loaded from the resolve stage only, so
they start loop paths and end none.

Checks on bad inputs
--------------------

Each of these runs was made on the same database and ends with a nonzero
status from the script. The third removes from the renamed SPEF the net
that ``u_labeler/_06485_/Y`` drives, a gate on the worst path.

======================================  ======  ===================================================
Input                                   Status  Line
======================================  ======  ===================================================
The flow's SPEF as written              2       ``ERROR 47 drivers on the loop have no or partial
                                                parasitics``
Sign-off's ``SS.spef`` of the same run  2       the same
Renamed SPEF less one labeler net       2       ``INFO unannotated u_labeler/_06485_/Y (data,
                                                unannotated drivers)``
``LOOP_SPEF`` naming no file            2       ``ERROR cannot read /tmp/ll/missing.spef``
Script copy, ``select1_upleft``         2       ``ERROR no register of u_labeler matches
                                                select1_upleft``
``LOOP_SDC`` with ``clk_period`` 640    1       ``FAIL label_loop: worst setup slack -28.0 ps at a
                                                640 ps clock``
======================================  ======  ===================================================

The script copy spells ``select1_up_left`` as ``select1_upleft``.

Closure run
-----------

With the tree nets named apart from their buffers (runs/closure.rst),
``make label_loop`` read the final database of the closure run (clean
clone of commit 506d091) with sign-off's own SS extraction, unchanged:

.. code-block:: text

   INFO 234 loop registers under u_labeler
   INFO 8412 pins on the loop's data cones and clock paths, every driver annotated
   PASS label_loop: worst setup slack +245.6 ps at a 943 ps clock, from
        u_labeler/upper_root[2][0]$_DFF_P_/QN to u_labeler/root[23][1]$_SDFFCE_PP1P_/D

The loop closes at 1.06 GHz on that database with 245.6 ps to spare and
no added latency, against 275.0 ps on the second pass.

Not checked
-----------

* Only setup at SS was timed. Hold of the loop and the FF corner are left
  to sign-off.
* Paths into the loop from outside it, from the resolve stage into the
  select, open and merge flops and from the label lookup into ``raw_a`` and
  ``raw_b``, are not part of the figure. Sign-off's setup check covers them.
* The figure is for 32 table entries. A routed table of 64 entries was not
  measured.
