Knot-MSR integration notes
==========================

Knot-MSR goes to chip integration as one hard block of 363.852 x 228.96 um
in ASAP7. Its signal pins lie on M4 and M5 at the block edge, as the plan's
floorplan section places them, and its supplies are the VDD and VSS straps
of the M9 mesh. The ports and their behavior are in the interface note.

Revisions
---------

The block is delivered in two revisions with the same outline, pins and
ports:

* The base revision is the frozen RTL, implemented from the RTL to GDS.
* The ECO revision adds the diagonal rule of the interface note (Diagonal
  rule), enabled by one configuration bit, ``diagonal_rule``. It is a
  layout change on the base revision's final database, with the patched
  RTL (``eco/diagonal_link.patch``) as its reference.

The base revision ships. The customer's image-quality team has not yet
approved the diagonal rule, so the chip is integrated with the base
revision, and the ECO revision is delivered beside it so that it can
replace the base without a new floorplan. With ``diagonal_rule`` clear,
which is its reset value, the ECO revision behaves exactly as the base
revision, apart from the ring length below.

The ECO revision must keep the base revision's macros, pins, power grid
and clock tree, add or move at most 200 instances, and put its one new
flop on the ring's existing clock leaf and in scan chain 19. Its sign-off
(``signoff/knot_msr_eco.toml``, ``make signoff_eco``) holds ports, pin
shapes, pin order, outline, clock tree and the M8 and M9 mesh against the
base revision's final database, and bounds the added and moved instances.

Register ring
-------------

The ECO revision appends ``diagonal_rule`` to the configuration, so the
ring is one flop longer and both status bits move up by one position:

========  ===========  ==================  =================  ==================  ========
Revision  Ring length  Configuration       ``diagonal_rule``  ``label_overflow``  ``idle``
========  ===========  ==================  =================  ==================  ========
Base      385          Positions 0 to 382  none               383                 384
ECO       386          Positions 0 to 383  383                384                 385
========  ===========  ==================  =================  ==================  ========

Every other field keeps its position. Ring software must use the length
and positions of the revision that it drives, because a full access shifts
exactly as many bits as the ring holds.

Scan chain 19 holds the ``ring_clk`` flops, so its length also differs by
one between the revisions. Each revision's chain list gives the lengths,
order and inversion of its chains.

Views
-----

The hand-off views of each revision go into a folder of its own:
``make views`` writes the base revision's into ``build/views/base`` and
``make views_eco`` the ECO revision's into ``build/views/eco``. They come
from the revision's final database ``6_final.odb`` and the GDS, netlist,
constraints and chain list that the flow writes beside it. The target fails
if any input is missing or any view comes out empty. Both folders hold the
same files:

==========================  ========================================================
File                        Content
==========================  ========================================================
``knot_msr.gds``            The flow's final GDS, with the cell and SRAM layouts merged
``knot_msr.lef``            Abstract view (``write_abstract_lef``)
``knot_msr.v``              Gate-level netlist, without supply nets or physical-only cells
``knot_msr_slow.spef``      Parasitics for the slow corner
``knot_msr_fast.spef``      Parasitics for the fast corner
``knot_msr_slow.lib``       Timing model at SS, 0.63 V, 100 C (library ``knot_msr_slow``)
``knot_msr_fast.lib``       Timing model at FF, 0.77 V, 0 C (library ``knot_msr_fast``)
``knot_msr_func.sdc``       Constraints of the functional mode, with the port budgets
``knot_msr_shift.sdc``      Constraints of the scan shift mode
``knot_msr_capture.sdc``    Constraints of the scan capture mode
``knot_msr_chains.txt``     The scan chain list of the revision
==========================  ========================================================

The cell is ``knot_msr`` in every view. Each corner's SPEF is the
revision's sign-off extraction at that corner
(``build/signoff/knot_msr/parasitics`` for the base and
``build/signoff/knot_msr_eco/parasitics`` for the ECO revision) when a
sign-off run has left it, and otherwise the flow's ``6_final.spef``. The
kit has one set of extraction rules, so all of them come from the same
rules. Note that any later run of the sign-off command empties its folder,
so the views should be written right after the whole run.

Figures by revision
-------------------

Chip integration budgets against these figures. Each names the run that
gave it. ``make signoff`` gives them for both revisions.

.. list-table::
   :header-rows: 1
   :widths: 28 14 29 29

   * - Figure
     - Limit
     - Base, current layout
     - ECO, current layout
   * - ``clk`` insertion at SS
     - 350 ps
     - 339.7 ps (``make clock_report``)
     - 339.3 ps (``make clock_report``)
   * - ``clk`` insertion at FF
     - 350 ps
     - 246.0 ps (``make clock_report``)
     - 245.6 ps (``make clock_report``)
   * - ``ring_clk`` insertion at SS
     - 350 ps
     - 258.6 ps (``make clock_report``)
     - 257.2 ps (``make clock_report``)
   * - ``ring_clk`` insertion at FF
     - 350 ps
     - 160.3 ps (``make clock_report``)
     - 159.3 ps (``make clock_report``)
   * - Port register skew of ``clk`` in ``func`` at SS
     - 47.2 ps from the mean
     - 29.7 ps (``signoff`` clocks)
     - 28.5 ps (``signoff`` clocks)
   * - Port register skew of ``clk`` in ``func`` at FF
     - 47.2 ps from the mean
     - 22.6 ps (``signoff`` clocks)
     - 21.6 ps (``signoff`` clocks)
   * - Worst setup slack from input ports, ``clk`` at SS
     - 0 ps, with 380 ps input delay
     - +48.3 ps, ``repair_valid`` (``make port_timing``)
     - +47.8 ps, ``repair_valid`` (``make port_timing``)
   * - Worst setup slack to output ports, ``clk`` at SS
     - 0 ps, with 470 ps output delay
     - +147.4 ps, ``repair_ready`` (``make port_timing``)
     - +146.8 ps, ``repair_ready`` (``make port_timing``)
   * - Worst hold slack from input ports at FF
     - 0 ps
     - +0.3 ps, ``scan_in[4]`` (``make port_timing``); +1.75 ps in the sign-off run
     - +8.0 ps, ``repair_data[100]`` (``make port_timing``)
   * - Worst hold slack to output ports at FF
     - 0 ps
     - +43.7 ps, ``scan_out[11]`` (``make port_timing``)
     - +44.7 ps, ``scan_out[11]`` (``make port_timing``)
   * - Static IR drop, worst rail
     - 2.5%
     - 1.28%, 9.0 mV (``signoff`` ir)
     - 1.28%, 9.0 mV (``signoff`` ir)
   * - Share of the IR-drop limit used
     - 100%
     - 51% (``signoff`` ir)
     - 51% (``signoff`` ir)

Both columns are the current layout of the corrected RTL
(``runs/release.rst``, Third clean-checkout run, resumed with two SRAM
clock buffers in the clock stage): the base revision and the ECO revision
laid out on it, both signed off with every own check. ``make port_timing``
picks another register at the mean arrival
for the port budgets than the sign-off run does, so its input hold figure
at ``scan_in[4]`` differs from the sign-off run's (``runs/clock_stage.rst``).
The port rows of both columns come from ``make port_timing``
(``PORT_REVISION=eco`` for the ECO column): one OpenROAD session a corner
on the final database with the sign-off run's extraction at that corner
and ``constraints/func.sdc``, in which ``scan_en`` is held at 0.
``signoff`` slack times the scan ports in
``shift`` and ``capture``. The block's drop adds to the chip grid's, so
the chip must keep its own drop within the rest of the budget at the
block's M9 straps.

Abstract
--------

The abstract obstructs the whole block on M1 to M8 and leaves only the pins
open. M8 is obstructed because it carries the block's own horizontal supply
mesh, which a chip strap across the block would short. The chip grid joins
the block on M9, where the VDD and VSS straps (1.6 um wide) alternate every
5.4 um. Note that the abstract carries no antenna figures, so the chip's
antenna check does not see the gate area behind the block's inputs.

Timing models
-------------

Each model is written by ``write_timing_model`` in an OpenROAD session that
loads only its own corner and that corner's SPEF (``flow/timing_view.tcl``).
With both corners loaded, the fast model would take the slow corner's
clock-to-output delays and hide hold misses at the chip level. A model
reads the final database and the flow's written constraints
(``6_final.sdc``) with every ``set_driving_cell`` removed, because the
model counts the clock port's driver into each arc. The functional mode
holds ``scan_en`` and ``scan_mode`` at 0, so the models describe that mode
alone.

The clocks are propagated, so the clock tree path arcs of ``clk`` and
``ring_clk`` carry the insertion of the built tree, and the chip's clock
tree must allow for it. The models hold nominal delays: the session sets
the block's 5% derates to 1 before it writes them, and the chip applies
its own derates to their arcs. The model is written before the session
reports anything. A ``report_clock_latency`` ahead of
``write_timing_model`` made every clock-to-output arc longer than the
session's own arrivals, by 22 to 45 ps at slow and 12 to 39 ps at fast on
the release databases, which at the fast corner would hide hold misses at
the chip level; the hand-off models of release 1.0 were first written that
way (``runs/views.rst``, Model check). Each session now checks the
model's ``clk`` to ``out_valid`` arcs, rising and falling, at the first
load of the table above the port's pin capacitance, against its own
arrival at the port with the rest of that load outside the block, within
1 ps, and leaves no model where they differ (``flow/model_check.tcl``).
The pin capacitance of an output port in the models is the wire of the
block's port net (1.80 fF at ``out_valid`` in the base revision), which
the chip's timing adds to the load it gives the port, so a table's load
index is the whole load on the port's driver.

Rising-edge figures of the models of both revisions of the current layout,
written from their final databases and sign-off extraction
(``runs/views.rst``, Views of the current layout):

=========================================  ====================  ====================
Arc                                        Base, slow / fast     ECO, slow / fast
=========================================  ====================  ====================
``clk`` clock tree path, min               255.9 / 175.1 ps      257.1 / 176.1 ps
``clk`` clock tree path, max               332.3 / 243.6 ps      332.0 / 243.3 ps
``ring_clk`` clock tree path, min          179.0 / 114.3 ps      179.1 / 114.3 ps
``ring_clk`` clock tree path, max          208.2 / 143.1 ps      206.8 / 142.1 ps
``clk`` to ``out_valid``, 2.88 fF in all   457.6 / 285.0 ps      456.4 / 284.2 ps
=========================================  ====================  ====================

The earliest ``clk`` sink of these paths is a register of the first
repair lane (``u_repair0/comp_s4[0][14]``) and the latest a register of
the second scorer lane (``u_scorer1/terms.column[1].level_s1[0][7]``).
These clock tree paths are nominal and start from an ideal edge at the
port; ``make clock_report`` gives 339.7 ps at SS for the same latest sink
in the base revision, with the constraints' derates and the BUFx2 driver
on the clock port.

The SRAM Liberty exists only at the typical corner, and both models read
it. Every arc that passes through an SRAM, and every figure built on those
arcs, is therefore an estimate at both corners. The block's 10% derate on
the SRAM cells is set aside with the other derates, so the models carry no
margin for it.

Constraints
-----------

Each mode's file is its ``constraints/MODE.sdc`` with the shared
``constraints/knot_msr.sdc`` written in, so one file carries the clocks, the
port budgets and every exception with its reason. Both revisions use the
same constraints. In ``func`` the ports have 380 ps of input and 470 ps of
output delay on ``clk`` and the ring ports 4.5 ns each way on ``ring_clk``.
In ``shift`` and ``capture`` both clocks run at 100 MHz, ``scan_mode`` is
held at 1 and every port has 4.5 ns each way. The port budgets count from
the mean register arrival on the built tree. Each file sources
``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, and it must be read with
``clock_tree_built`` set to 1 to propagate the clocks. Read without it, the
budgets count from the ideal clock edge.
