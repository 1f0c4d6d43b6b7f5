Clock threshold-voltage stage
=============================

The sign-off run of the base revision built from an empty checkout of
commit eae58ec (resumed at 477abe5 and 4918696, runs/release.rst, Third
clean-checkout run) missed three items, each at one place:

* setup, -11.0 ps at SS in ``func``: ``u_analysis_buffer/center[0][56]``
  to ``u_scorer1/terms.column[1].level_s1[0][12]``. The launching register
  is clocked at 339.8 ps, among the latest sinks, behind ``clock_tap_5``,
  whose input wire alone takes most of its 77 ps; the capturing register
  at 270.7 ps. Every cell of the path was SLVT already (the SLVT stage had
  taken it from -33.2 ps).
* hold, -3.2 ps at FF in all three modes: ``scan_in[4]`` to the scan input
  of ``u_repair_buffer/right[2][18]``. The input delay refers to the clock
  of the register at the mean arrival (``u_repair_buffer/right[0][14]`` in
  the sign-off run, 194.7 ps at FF), and the capturing register is clocked
  28 ps later. The path is two ``BUFx2_ASAP7_75t_R`` already.
* SRAM clock lead (``make clock_report``): the four SRAMs of each line
  buffer were clocked 43.4 to 49.0 ps ahead of their registers at SS and
  up to 42.6 ps at FF, where the plan allows 40 ps.

A threshold-voltage swap keeps a cell's outline, pins and obstructions, so
the routed wires stay as they are and no route is needed.

Trials
------

Each trial swapped cells in a timing session of the routed database and
read the figures again. The flow's two-corner session picks another
register at the mean arrival for the port budgets
(``u_band_memory/u_weight_reader/weight_word[0][0]``, 3.1 ps later at FF),
so it reads the scan-input hold 3.1 ps better than the sign-off run
(-0.06 against -3.20 ps). Own single-corner sessions, which read the
sign-off run's extraction, the kit's Liberty of one corner and the
constraints of one mode after the swaps, gave the sign-off run's figures
on the unchanged database (-10.97 ps at SS, -3.20 ps at FF) and were used
for the final choice.

======================================================  ==========================================================
Swap                                                    Effect (flow session, sign-off extraction)
======================================================  ==========================================================
``clock_sram_analysis_buffer_0`` SLVT to RVT            analysis line-buffer SRAM clocks +17.4 ps SS, +7.4 ps FF
``clock_sram_repair_buffer_0`` SLVT to RVT              repair line-buffer SRAM clocks +16.3 ps SS, +6.7 ps FF
the SRAMs' own ``sram_clock_buffer_*`` LVT to RVT       +11.9 ps SS, +4.2 ps FF (not taken: too little at FF)
``clock_leaf_353`` SLVT to RVT                          capture +17.3 ps SS, +6.7 ps FF; setup endpoint +2.6 ps
``clock_leaf_353`` SLVT to LVT                          capture +6.4 ps SS; setup endpoint -5.9 ps (not taken)
``clock_tap_53_pad_0`` LVT to SLVT                      scan-input hold +2.1 ps
``clock_branch_repair_buffer_1_pad_0`` LVT to SLVT      moves the reference register too (not taken)
``u_repair_buffer/right[2][18]`` LVT to RVT             scan-input hold +2.8 ps; its outputs keep 351 ps of setup
``u_repair_buffer/right[2][18]`` LVT to SLVT            scan-input hold -1.9 ps (not taken)
======================================================  ==========================================================

With the five taken swaps, the own single-corner sessions read:

================================  =========  =======================================================
Mode, corner                      Worst      Endpoint
================================  =========  =======================================================
``func``, SS, setup               +2.74 ps   ``u_scorer1/terms.column[1].level_s1[0][12]``; next +11.67 ps
``func``, FF, hold                +1.75 ps   ``scan_in[4]`` to ``u_repair_buffer/right[2][18]`` SI; next +3.69 ps
``shift``, FF, hold               +1.75 ps   the same
``capture``, FF, hold             +1.75 ps   the same
================================  =========  =======================================================

The leaf's 21 registers in scorer lane 1 keep at least 13 ps of setup on
their own paths and 4.7 ps of hold at their scan inputs.

The stage
---------

``flow/eco_clock.tcl`` (the ``5_6_clock`` step of the Makefile, after the
SLVT stage) reads the SLVT stage's extraction, swaps the cells of its
list (five at first, seven since the second list change below), and stops with an error where a cell is missing, is not the master
that the list names, or where setup or hold ends below zero at either
corner. The list names cells of this routed database; a build whose
routed database differs stops at this stage. The final report and the ECO
revision start from its database. On the third clean run's database
(NUM_CORES=4, 4 min)::

   [INFO FLW-0950] clock_start slow: setup WNS -11.0 ps, TNS -0.0 ns, hold WNS 8.7 ps
   [INFO FLW-0950] clock_start fast: setup WNS 0.0 ps, TNS 0.0 ns, hold WNS -0.1 ps
   [INFO FLW-0951] clock_start clk slow: 11383 sinks, insertion 264.7 to 339.7 ps, skew 75.0 ps
   [INFO FLW-0951] clock_start clk fast: 11383 sinks, insertion 183.2 to 246.0 ps, skew 62.8 ps
   [INFO FLW-0950] clock slow: setup WNS 0.0 ps, TNS 0.0 ns, hold WNS 8.7 ps
   [INFO FLW-0950] clock fast: setup WNS 0.0 ps, TNS 0.0 ns, hold WNS 4.9 ps
   [INFO FLW-0951] clock clk slow: 11383 sinks, insertion 276.1 to 339.7 ps, skew 63.5 ps
   [INFO FLW-0951] clock clk fast: 11383 sinks, insertion 185.6 to 246.0 ps, skew 60.4 ps

The ``clk`` skew falls because the earliest sinks were the line-buffer
SRAMs.

Second list change: the band memory's SRAM lead
-----------------------------------------------

With the list above, the base revision read its largest SRAM lead at
39.3 ps at SS (``u_band_memory/g_set[2].g_macro[2]``; 38.6 ps at
``g_set[2].g_macro[0]``), and the ECO revision laid out on it read
40.4 ps at the same macro. The ECO revision keeps the base's clock tree
wire for wire (``runs/clock_wires.rst``); a session of both final
databases with their sign-off runs' SS extraction shows the difference
on one net, ``clock_fanout_band_memory``'s output to the band memory's
three SRAM clock buffers and four branch buffers: 51.68 fF in the base and 48.49 fF in the ECO
revision, 47.0 against 44.7 ps of slew and 14.2 against 13.5 ps of wire
delay; the path to ``g_set[2].g_macro[2]`` was read stage by stage, and no
other stage differs by more than 0.4 ps. The signal wires routed again
beside the band memory's clock nets carry less coupling to them: its twelve
SRAMs are clocked 1.2 to 4.7 ps earlier in the ECO revision (1.2 ps in
``g_set[2]``), while the mean of the registers around each moves by 0.6 ps at most.

Each band memory SRAM has its own clock buffer (``sram_clock_buffer_*``,
``BUFx8_ASAP7_75t_L``). Swapping the two that clock ``g_set[2].g_macro[0]``
and ``g_set[2].g_macro[2]`` to RVT, in an own single-corner session of
the signed base database with the sign-off run's extraction (and
``make clock_report`` on the swapped database), read:

==============================================  ==========================================
Figure                                          Before, after the two swaps
==============================================  ==========================================
SRAM clock at the two macros                    +12.0 ps at SS, +4.4 ps at FF
Largest SRAM lead                               39.3 to 33.6 ps at SS (now
                                                ``u_repair_buffer/line_macro[1]``);
                                                35.6 ps at FF unchanged
Lead at ``g_set[2].g_macro[0]``, ``[2]``         38.6 and 39.3 to 26.6 and 27.4 ps at SS
Slew at the two clock pins at TT                24.7 to 25.2 ps before, 28.4 to 29.0 ps after
Hold into the two SRAMs at FF                   31.5 and 36.3 to 26.7 and 31.6 ps
Setup from the two SRAMs at SS                  324.2 and 376.9 to 311.5 and 364.3 ps
Worst setup at SS, hold at FF (``func``)        +2.74 and +1.75 ps, unchanged
==============================================  ==========================================

Both swaps are in the stage's list (commit 1378374). The list names
cells of the base database, whose SRAM clock buffers the ECO revision
does not touch, so the swaps reach the ECO revision through its base.

Sign-off
--------

The base revision's final database from this stage gave SIGNOFF PASS
with every own check (runs/release.rst, Third clean-checkout run,
resumed): setup +2.735 ps at SS and hold +1.75 ps at FF in every mode,
as the own single-corner sessions had read, and ``make clock_report``
passed the SRAM lead at 39.3 ps at SS (a band memory macro that the stage
did not touch) and 35.6 ps at FF.

With the second list change, both revisions were laid out and signed off
again (``runs/release.rst``, Third clean-checkout run, resumed with two
SRAM clock buffers in the clock stage): SIGNOFF PASS of both with every
own check, the same setup and hold as before (base +2.735 ps at SS and
+1.75 ps at FF; ECO +4.55 ps and +7.8 ps), and the largest SRAM lead at
33.6 ps (base) and 34.5 ps (ECO) at SS, 35.6 and 36.2 ps at FF. On that
database the stage took 40 minutes at NUM_CORES=4, most of them in its
closing report: in a probe session that repeated the stage's steps with
six of its seven swaps (the register's left out), each clock sink's
arrival query took about 150 ms after the swaps, against 0.1 ms before
them. Why was not read further.
