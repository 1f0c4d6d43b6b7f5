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

We wrote the slow model once more from the unfiltered constraints, with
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
504.2 and 561.8 ps at slow.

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
the same). Each model ran in a session with its corner alone. Excerpts of
the model sessions' ``report_clock_latency`` (rising edge, nominal, no
derates; the SRAM's typical-only view makes its clock pin an estimate):

================================  ===================  ===================
Clock tree path, min to max       Base                 ECO revision
================================  ===================  ===================
``clk`` slow                      245.0 to 347.9 ps    245.0 to 348.3 ps
``clk`` fast                      171.9 to 245.2 ps    172.0 to 245.3 ps
``ring_clk`` slow                 159.3 to 212.5 ps    159.3 to 211.4 ps
``ring_clk`` fast                 103.7 to 145.3 ps    103.7 to 144.2 ps
================================  ===================  ===================

The earliest ``clk`` sink is an SRAM clock pin
(``u_band_memory/g_set[0].g_macro[2]``). The largest ``clk`` latency reads
10.4 ps above ``make clock_report``'s insertion at slow (347.9 against
337.5 ps); the cause of the difference was not read.

Static drop from the sign-off runs (``signoff`` ir, PSM at the 242 feed
points of each rail):

::

   knot_msr     VDD: Worstcase IR drop: 1.11e-02 V  Percentage drop: 1.58 %
   knot_msr     VSS: Worstcase IR drop: 9.18e-03 V  Percentage drop: 1.31 %
   knot_msr_eco VDD: Worstcase IR drop: 1.11e-02 V  Percentage drop: 1.58 %
   knot_msr_eco VSS: Worstcase IR drop: 9.16e-03 V  Percentage drop: 1.31 %
