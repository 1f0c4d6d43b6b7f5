Knot-MSR integration notes
==========================

Knot-MSR goes to chip integration as one hard block of 363.852 x 228.96 um
in ASAP7. Its signal pins lie on M4 and M5 at the block edge, as the plan's
floorplan section places them, and its supplies are the VDD and VSS straps
of the M9 mesh. The ports and their behavior are in the interface note.

We write the hand-off views with ``make views`` into ``build/views``, from
the final database ``6_final.odb`` and the GDS, netlist and SPEF that the
flow writes beside it. The target fails if any input is missing or any view
comes out empty.

Views
-----

=====================  ========================================================
File                   Content
=====================  ========================================================
``knot_msr.gds``       The flow's final GDS, with the cell and SRAM layouts merged
``knot_msr.lef``       Abstract view (``write_abstract_lef``)
``knot_msr.v``         Gate-level netlist, without supply nets or physical-only cells
``knot_msr.spef``      Parasitics of the flow's extraction
``knot_msr_slow.lib``  Timing model at SS, 0.63 V, 100 C (library ``knot_msr_slow``)
``knot_msr_fast.lib``  Timing model at FF, 0.77 V, 0 C (library ``knot_msr_fast``)
``knot_msr.sdc``       Functional constraints, which hold the block's port budgets
=====================  ========================================================

The cell is ``knot_msr`` in every view. The kit has one set of extraction
rules, so the single SPEF serves both corners.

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
loads only its own corner (``flow/timing_view.tcl``). With both corners
loaded, the fast model would take the slow corner's clock-to-output delays
and hide hold misses at the chip level. A model reads the final database,
the SPEF and the flow's written constraints (``6_final.sdc``) with every
``set_driving_cell`` removed, because the model counts the clock port's
driver into each arc. The functional mode holds ``scan_en`` and
``scan_mode`` at 0, so the models describe that mode alone.

The clocks are propagated, so the clock tree path arcs of ``clk`` and
``ring_clk`` carry the insertion of the built tree, and the chip's clock
tree must allow for it. The models hold nominal delays, since
``write_timing_model`` sets the block's 5% derates aside, and the chip
applies its own derates to their arcs. On the final database (SHA-1
``4f3d89e``) the models give these rising-edge figures:

=========================================  ==================  ==================
Arc                                        Slow                Fast
=========================================  ==================  ==================
``clk`` clock tree path, min to max        264.3 to 447.9 ps   163.6 to 286.3 ps
``ring_clk`` clock tree path, min to max   190.7 to 216.0 ps   121.9 to 142.4 ps
``clk`` to ``out_valid``, 1.44 fF          528.4 ps            323.8 ps
=========================================  ==================  ==================

The latest ``clk`` sink is the clock pin of an SRAM
(``u_band_memory/g_set[0].g_macro[0]``), so the maximum clock tree path is
that macro's.

The SRAM Liberty exists only at the typical corner, and both models read
it. Every arc that passes through an SRAM, and every figure built on those
arcs, is therefore an estimate at both corners. The block's 10% derate on
the SRAM cells is set aside with the other derates, so the models carry no
margin for it.

Constraints
-----------

``knot_msr.sdc`` is the functional mode's ``constraints/func.sdc`` with the
shared ``constraints/knot_msr.sdc`` written in, so one file carries the
clocks, the port budgets and every exception with its reason. The port
budgets count from the mean register arrival on the built tree. The file
sources ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, and it must be
read with ``clock_tree_built`` set to 1 to propagate the clocks. Read
without it, the budgets count from the ideal clock edge.
