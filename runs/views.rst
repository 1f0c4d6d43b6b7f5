Hand-off views
==============

``make views`` was first run on a copy of a global-route database, because
no routed database existed yet: ``5_1_grt.odb`` (SHA-1 ``33d954e``) with
its written constraints ``4_cts.sdc`` (``b6ffd4e``), a netlist written from
it and a SPEF estimated from its global routes
(``estimate_parasitics -global_routing -spef_file``). The ``VIEWS_*``
variables named these files. Every OpenROAD session ran with two threads.
These views are not for hand-off, since their clock tree has no detailed
routing.

Missing and bad inputs
----------------------

The global-route stage has no GDS, so the whole target stopped before it
wrote any view::

  make: *** No rule to make target 'build/dev/5_1_grt.gds', needed by 'build/views/knot_msr.gds'.  Stop.

An empty SPEF and a netlist written with ``write_verilog -include_pwr_gnd``
each failed their own rule and left no view behind::

  /tmp/viewsbad/knot_msr.spef is missing or empty
  /tmp/viewsbad/knot_msr.v names a supply net

Driving cell and derates
------------------------

The slow model was written once more from the unfiltered constraints, with
``set_driving_cell`` on every input. The BUFx2 driver then entered every
arc from the clock port:

========================================  ===================  ==============
Arc of the slow model (rise)              With the driver      Without
========================================  ===================  ==============
``clk`` min clock tree path               312.4 ps             298.6 ps
``clk`` max clock tree path               521.3 ps             504.2 ps
``clk`` to ``out_valid``, 1.44 fF         578.9 ps             561.8 ps
========================================  ===================  ==============

The model's clock tree paths are the session's latencies without the 5%
derates (``report_clock_latency`` gave 283.65 and 529.42 ps, and
283.65 / 0.95 and 529.42 / 1.05 are 298.6 and 504.2 ps), so
``write_timing_model`` leaves the block's derates out. The latest sink is
an SRAM clock pin (``u_band_memory/g_set[0].g_macro[0]``).

The fast model, from its own session, gave 187.3 to 327.0 ps of ``clk``
insertion and 346.7 ps from ``clk`` to ``out_valid``, against 298.6 to
504.2 and 561.8 ps at slow. These models were written after a latency
report, so their ``clk`` to ``out_valid`` figures are too long (Model
check, below).

Run time on the global-route database
-------------------------------------

=====================  ==========  ===========
View                   Wall time   Peak memory
=====================  ==========  ===========
``knot_msr.lef``       4 s         0.5 GB
``knot_msr_slow.lib``  43 s        1.4 GB
``knot_msr_fast.lib``  55 s        1.5 GB
Copies and SDC         under 1 s
=====================  ==========  ===========

The abstract read back into OpenROAD with the kit's technology LEF (377
pins), and both models read back with ``read_liberty``.

Final database
--------------

Once the flow reached its final stage, ``make views`` ran on copies of
``6_final.odb`` (SHA-1 ``4f3d89e``), ``6_final.gds`` (``0f1468e``),
``6_final.v`` (``4d9a4ca``), ``6_final.spef`` (``b269f6f``) and
``6_final.sdc`` (``b6ffd4e``), and wrote all seven views. The model figures
are in the integration notes. The netlist names no supply net, the GDS has
the one top cell ``knot_msr`` of 363.852 x 228.96 um, and the abstract and
both models read back as before.

=====================  ==========  ===========
View                   Wall time   Peak memory
=====================  ==========  ===========
``knot_msr.lef``       11 s        0.8 GB
``knot_msr_slow.lib``  68 s        1.7 GB
``knot_msr_fast.lib``  58 s        1.7 GB
Copies and SDC         under 1 s
=====================  ==========  ===========

Run again from an empty ``build/views``, the whole target took 118 s, with
1.7 GB at its peak.

Each model session warns twice that the other corner's SRAM library is not
loaded, where the written constraints derate it. The model sets those
derates aside, so the warning changes nothing.

Release views
-------------

In the release run (``runs/release.rst``), ``make views NUM_CORES=4`` and
``make views_eco NUM_CORES=4`` wrote all eleven views of each revision
into ``build/views/base`` and ``build/views/eco`` in about two minutes
each, from the final databases and the sign-off runs' SS and FF
extraction (one set of RC rules, so the two SPEF files of a revision are
the same). Each model ran in a session with its corner alone. The models
were then written again with the model check below; excerpts of those
sessions' ``report_clock_latency`` (rising edge; the session sets the 5%
derates to 1, so the figures are nominal; the SRAM's typical-only view
makes its clock pin an estimate):

================================  ===================  ===================
Clock tree path, min to max       Base                 ECO revision
================================  ===================  ===================
``clk`` slow                      257.9 to 331.4 ps    257.9 to 331.7 ps
``clk`` fast                      181.0 to 233.5 ps    181.0 to 233.6 ps
``ring_clk`` slow                 167.7 to 202.4 ps    167.7 to 201.3 ps
``ring_clk`` fast                 109.2 to 138.3 ps    109.2 to 137.3 ps
================================  ===================  ===================

The earliest ``clk`` sink is an SRAM clock pin
(``u_band_memory/g_set[0].g_macro[2]``), the latest
``u_analysis_buffer/center[0][102]``. The first models' sessions reported
245.0 to 347.9 ps for base ``clk`` at slow, 10.4 ps above ``make
clock_report``'s 337.5 ps. A probe on the base database read the cause:
those figures were the derated ones (257.87 x 0.95 = 244.98 and
331.37 x 1.05 = 347.94). With the derates at 1 the same sink reads
331.4 ps from an ideal edge at the clock port and 346.0 ps with the
constraints' BUFx2 driver on it; ``make clock_report`` reads 363.3 ps late
and takes the mean of the early and late arrivals, which gives 337.5 ps
with one corner loaded as with two.

Model check
-----------

The same probe found that the first release models were wrong. The model
script reported the clocks' latency before it called
``write_timing_model``, and that report changed the model: every
clock-to-output arc came out longer than the session's own arrival. On
the base database at slow, the model gave 479.2 ps (rise) and 475.1 ps
(fall) from ``clk`` to ``out_valid`` at 1.44 fF, where the session's
nominal path to the port, with that load, arrived at 451.6 and 452.4 ps.
The derates had no part in it: written before any report, with the
derates as constrained or set to 1, the model gave 451.6 ps. Over the 120
rising and 120 falling clock-to-output tables of each model, the first
models were longer by:

==========  ================  ================
Revision    Slow              Fast
==========  ================  ================
Base        21.9 to 45.4 ps   12.1 to 39.1 ps
ECO         21.9 to 45.4 ps   12.1 to 39.1 ps
==========  ================  ================

A fast model that is late at its outputs hides hold misses at the chip
level. The check and setup arcs and the clock tree path arcs were the
same in both. ``flow/timing_view.tcl`` now writes the model before any
report, under a temporary name, and ``flow/model_check.tcl`` compares the
model's rising and falling ``clk`` to ``out_valid`` arcs at the table's
first load with the session's latest arrival at the port under the same
load; within 1 ps the model takes its name, else it is deleted and the
target fails. The views of the earlier sections were written with the
report first, so their clock-to-output figures (``clk`` to ``out_valid``
above) are too long in the same way.

The rebuilt models passed (``timing_view_*.log`` of each revision)::

   base slow  PASS model check: out_valid cell_rise at 1.44000 fF: model 451.65 ps, session 451.61 ps
   base slow  PASS model check: out_valid cell_fall at 1.44000 fF: model 452.45 ps, session 452.41 ps
   base fast  PASS model check: out_valid cell_rise at 1.44000 fF: model 281.12 ps, session 281.08 ps
   base fast  PASS model check: out_valid cell_fall at 1.44000 fF: model 281.74 ps, session 281.70 ps
   eco  slow  PASS model check: out_valid cell_rise at 1.44000 fF: model 452.62 ps, session 452.58 ps
   eco  slow  PASS model check: out_valid cell_fall at 1.44000 fF: model 453.38 ps, session 453.34 ps
   eco  fast  PASS model check: out_valid cell_rise at 1.44000 fF: model 281.51 ps, session 281.47 ps
   eco  fast  PASS model check: out_valid cell_fall at 1.44000 fF: model 282.14 ps, session 282.10 ps

Given the first release model of the base at slow, in a session that had
not written a model, the check failed and deleted the file::

   FAIL model check: out_valid cell_rise at 1.44000 fF: model 479.22 ps, session 453.40 ps
   FAIL model check: out_valid cell_fall at 1.44000 fF: model 475.05 ps, session 454.02 ps
   Error: bad.tcl, 11 model check: /tmp/probe/bad_slow.lib does not match its session at out_valid; deleted

That session's arrival is 1.6 to 1.8 ps above the one after
``write_timing_model`` (453.40 against 451.61 ps), so writing the model
also changes the session's own timing slightly; the check compares with
the session after the write. It covers one port's two arcs; the other
outputs' tables are not compared one by one.

Static drop from the sign-off runs (``signoff`` ir, PSM at the 242 feed
points of each rail):

::

   knot_msr     VDD: Worstcase IR drop: 1.11e-02 V  Percentage drop: 1.58 %
   knot_msr     VSS: Worstcase IR drop: 9.18e-03 V  Percentage drop: 1.31 %
   knot_msr_eco VDD: Worstcase IR drop: 1.11e-02 V  Percentage drop: 1.58 %
   knot_msr_eco VSS: Worstcase IR drop: 9.16e-03 V  Percentage drop: 1.31 %

Clean-checkout views
--------------------

In the clone of the clean-checkout run (``runs/release.rst``), brought to
commit 8a253c9 after the run (later commits change only records, the
views' scripts and ``make ci``), ``make views NUM_CORES=4`` and ``make
views_eco NUM_CORES=4`` wrote all eleven views of each revision from that
run's final databases, about two minutes each, and every model passed its
check::

   base slow  PASS model check: out_valid cell_rise at 1.44000 fF: model 452.73 ps, session 452.69 ps
   base fast  PASS model check: out_valid cell_rise at 1.44000 fF: model 281.80 ps, session 281.75 ps
   eco  slow  PASS model check: out_valid cell_rise at 1.44000 fF: model 450.10 ps, session 450.06 ps
   eco  fast  PASS model check: out_valid cell_rise at 1.44000 fF: model 279.90 ps, session 279.86 ps

These databases miss data slew at one pin (``runs/release.rst``), so
their views are not for hand-off; the integration notes keep the views of
the stepwise build.


Views of the current layout
---------------------------

``make views NUM_CORES=8`` on the base revision of the current layout
(``runs/release.rst``, Third clean-checkout run) first stopped at the
model check: the slow model's ``clk`` to ``out_valid`` rise read 453.31 ps
at 1.44 fF against the session's 454.40 ps. Probes in sessions of their
own on the same database and SPEF found the cause in the check, not in
the model:

* After a port's delays have been found once, ``set_load`` on the port
  changed the load that ``report_net`` shows but not the net's total
  capacitance, 4.683 fF after a first ``set_load 2.88``, nor the arrival
  (462.98 ps) for any later load from 0.72 to 2.88 fF. Reading the SPEF
  again after each ``set_load`` gave the arrival of that load (2.523 fF
  total at 0.72 fF outside, 3.243 fF at 1.44 fF).
* The model gives ``out_valid`` a pin capacitance of 1.8034 fF, the
  wire of the port's net, and its table's loads are the whole load on the
  port's driver: the session's arrival with 1.44 fF outside (3.243 fF in
  all, 458.90 ps) lies 0.3 ps from the model's table read at 3.243 fF,
  and the session's stale 454.40 ps (1.80 fF in all) 0.01 ps from the
  table read at 1.80 fF.

So the old check compared the table at 1.44 fF with an arrival that the
session had found for some earlier load; it passed before only where
those happened to agree. ``flow/model_check.tcl`` now takes the first
load of the table above the pin capacitance, sets the rest of it outside
the block, reads the SPEF again and compares the arrival with that table
entry. In a probe session of the base at slow the check passed on the
written model and failed, and deleted the file, on a copy whose entry was
5 ps later::

   PASS model check: out_valid cell_rise at 2.88000 fF (1.0766 fF outside, 1.8034 fF port wire): model 457.63 ps, session 457.83 ps
   FAIL model check: out_valid cell_rise at 2.88000 fF (1.0766 fF outside, 1.8034 fF port wire): model 462.63 ps, session 457.83 ps

``make views NUM_CORES=8`` and ``make views_eco NUM_CORES=8`` then wrote
all eleven views of each revision from its final database and sign-off
extraction (the ECO revision's run of ``runs/release.rst``, with FIXED
clock wires)::

   base slow  PASS model check: out_valid cell_rise at 2.88000 fF (1.0766 fF outside, 1.8034 fF port wire): model 457.63 ps, session 457.83 ps
   base slow  PASS model check: out_valid cell_fall at 2.88000 fF (1.0766 fF outside, 1.8034 fF port wire): model 457.36 ps, session 457.55 ps
   base fast  PASS model check: out_valid cell_rise at 2.88000 fF (1.0766 fF outside, 1.8034 fF port wire): model 284.97 ps, session 285.17 ps
   base fast  PASS model check: out_valid cell_fall at 2.88000 fF (1.0766 fF outside, 1.8034 fF port wire): model 285.65 ps, session 285.84 ps
   eco  slow  PASS model check: out_valid cell_rise at 2.88000 fF (1.1318 fF outside, 1.7482 fF port wire): model 456.44 ps, session 456.63 ps
   eco  slow  PASS model check: out_valid cell_fall at 2.88000 fF (1.1318 fF outside, 1.7482 fF port wire): model 456.53 ps, session 456.70 ps
   eco  fast  PASS model check: out_valid cell_rise at 2.88000 fF (1.1318 fF outside, 1.7482 fF port wire): model 284.15 ps, session 284.34 ps
   eco  fast  PASS model check: out_valid cell_fall at 2.88000 fF (1.1318 fF outside, 1.7482 fF port wire): model 284.85 ps, session 285.03 ps

Each model lies 0.17 to 0.20 ps under its session. The sessions'
``report_clock_latency``, after the check (rising edge, nominal):

================================  ===================  ===================
Clock tree path, min to max       Base                 ECO revision
================================  ===================  ===================
``clk`` slow                      255.9 to 332.3 ps    257.1 to 332.0 ps
``clk`` fast                      175.1 to 243.6 ps    176.1 to 243.3 ps
``ring_clk`` slow                 179.0 to 208.2 ps    179.1 to 206.8 ps
``ring_clk`` fast                 114.3 to 143.1 ps    114.3 to 142.1 ps
================================  ===================  ===================

The two revisions' clock wires are the same (``make clock_wires``); their
clock paths differ by up to 1.4 ps through the signal wires beside them.

After the clock stage's second list change (``runs/clock_stage.rst``),
``make views_eco NUM_CORES=2`` and ``make views NUM_CORES=2`` wrote all
eleven views of each revision again from the new final databases and
their sign-off runs' extraction (``runs/release.rst``, Third clean-checkout
run, resumed with two SRAM clock buffers in the clock stage). The eight
model check lines above came out the same, and so did the clock tree path
arcs of the models to the 0.1 ps of the table: the two RVT clock buffers
serve SRAMs that are neither the earliest nor the latest sink.
The release 1.0 models above passed only the old check; whether their
agreement of 0.04 ps came from such a stale arrival was not read, and
those models were not written again.
