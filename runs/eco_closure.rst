Closure through the post-route ECO stage
========================================

The closure run (runs/closure.rst) ended four small misses short of
SIGNOFF PASS, and the ECO stage that closed them on a copy of its
database left a GDS that failed LVS and DRC. This run rebuilt the base
revision from a clean clone on a new machine and took it through the ECO
stage, a new SLVT stage and sign-off.

Rebuild to the routed database
------------------------------

``make route NUM_CORES=8`` on a clean clone of commit ac397ed, with the
flow's scripts unchanged since the closure run, repeated that run's
figures exactly at every stage:

=============  ==============  ==============  ================================
Stage          Setup WNS, SS   Hold WNS SS/FF  ``clk`` at SS (skew), FF skew
=============  ==============  ==============  ================================
Clock tree     -0.1 ps         +11.1/+10.0 ps  290.2 to 343.7 ps (53.5), 43.2
Global route   -14.7 ps        +16.1/+14.8 ps  303.5 to 375.4 ps (71.9), 50.6
=============  ==============  ==============  ================================

The detailed route ended with 0 violations after 50 minutes, 45 of them in
the router, at a peak of 36.5 GB. The whole step took 1 h 55 min, 39
minutes of it at global route.

ECO stage with a 12 ps setup margin
-----------------------------------

The ECO stage's setup margin went from 5 ps to 12 ps, because the full
reroute of the closure run had moved one repaired endpoint by 6.7 ps. On
the rebuilt database the stage split 2 clock leaves (one grower leaf and
one leaf of the ring's settings clock), inserted 11 buffers on 16 nets over
the slew limit, sized up 4 drivers, resized 13 cells and swapped pins on 4
for setup, and inserted 60 hold buffers: 90 cells and 203 nets changed.
Before routing, setup stood at +16.2 ps and hold at +10.0 ps. The full
reroute ended with 0 violations:

::

   [INFO FLW-0950] eco slow: setup WNS -3.9 ps, TNS -0.0 ns, hold WNS 8.0 ps
   [INFO FLW-0950] eco fast: setup WNS 0.0 ps, TNS 0.0 ns, hold WNS 7.5 ps
   [INFO FLW-0966] eco: register clock pins over 55 ps at the slow corner: 0, worst 51.4 ps

Two endpoints of scorer lane 1 missed setup, ``level_s1[0][12]`` of
column 0 by 3.9 ps and ``chroma_b_correction_s1[0]`` of column 1 by
0.07 ps. The next endpoint had +15.6 ps, so the reroute moved these two by
about 20 ps, more than any margin that the repair could reasonably hold.
The first path ends in a 41 ps XNOR and 12.6 ps of wire into the capture
flop.

SLVT stage on the routed wires
------------------------------

An SLVT cell of ASAP7 has the same outline, pins and obstructions as its
LVT and RVT twins (the LEF views differ only in the threshold implant
layers), so a threshold swap on a routed database needs no new wire. The
new stage ``flow/eco_vt.tcl`` extracts the routed database, moves every
cell of each path under 5 ps at SS to SLVT, registers included and the
clock tree left alone, and undoes the swaps if hold falls under 5 ps. On
the rerouted database it moved 3 cells and met setup with hold unchanged:

::

   [INFO FLW-0971] vt pass 1: 2 paths under 5.0 ps, 3 cells to SLVT
   [INFO FLW-0973] vt: 3 cells moved to SLVT on routed wires
   [INFO FLW-0950] 5_5_vt slow: setup WNS 0.0 ps, TNS 0.0 ns, hold WNS 8.0 ps

Its first version skipped every cell of the paths, because the timer prints
hierarchical names with bare separators and the database stores them
escaped. That run moved nothing and is not counted.

The GDS fault
-------------

The final report and GDS of that ECO database gave the closure run's LVS
miss again, with the same 12 M2 shapes, and DRC failed with 42,334 V1
enclosures by M2 and 15 V1 corner spacings, as on the closure run. The
cause is in runs/eco.rst (Cause of the GDS fault): the stage wrote its
database after extracting it, and the extraction reorders every wire into
long paths. The ECO stage, the SLVT stage and the ECO revision's layout now
write their databases ahead of any extraction, and the ECO stage ran again
with that change (commit 7a86ea7). It made the same 90 edits, its reroute
again ended with 0 violations after 53 minutes at setup -3.9 ps, and the
SLVT stage again moved the same 3 cells. The DEF of the final report then
held the router's segments (no net starts on M1, against 103,572 in the
reordered one), and LVS and DRC passed.

Sign-off
--------

``signoff run signoff/knot_msr.toml -j 8 --record`` on that final
database, with an empty pending list, then the project's own checks:

::

   SIGNOFF FAIL knot_msr (not signed off): 27 passed; failed: electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record
   fail slew/func/FF: 2 pins over; worst place17664/A 0.3205 ns (at most 0.32),
   u_out/_07654_/B 0.3203 ns (at most 0.32)

=======================  ===============================  ===============================
Check                    Closure run                      This run
=======================  ===============================  ===============================
Setup, ``func`` SS       -11.7 ps on 5 endpoints          +12.8 ps
Hold, every mode         -2.8 ps at FF                    +7.5 ps at FF, +8.0 ps at SS
Clock pin slew, TT       75.9 ps at 2 pins                45.7 ps
Port register skew, SS   28.1 ps                          27.3 ps
Data slew                33 pins, worst 0.3923 ns         2 pins at FF, 0.3205 ns
LVS, DRC                 7 of 7, 0                        7 of 7, 0
Routing                  0 violations                     0 violations
Static IR drop           1.58%                            1.58% (11.1 mV)
Power on the workload    150.8 mW                         150.8 mW
Cells placed             103,513                          103,585
=======================  ===============================  ===============================

Every other check passed too: rtl, equiv, gatesim (24 of 24), crossings,
structure, parasitics, constrained, exceptions, sdc, clocks, corners,
grid, macros, placement, power and mutants (29 of 30, survivor 10 as
before). The own checks ran by hand on the same database with the
commands of ``make signoff``, because the pulled Makefile already held the
slew stage below. All passed:

=================  ==============================================================
Check              Result
=================  ==============================================================
scan_sim           20 of 20 chains shift 512 bits with none wrong, on the final
                   netlist
xsim               XSIM PASS
clock_report       ``clk`` insertion 337.5 ps at SS and 235.7 ps at FF, skew
                   62.1 ps and 45.1 ps; ``ring_clk`` 258.9 ps and 157.0 ps, skew
                   22.7 ps and 23.4 ps; SRAM lead at most 36.8 ps at SS and
                   23.3 ps at FF
label_loop         +241.3 ps at SS
vt_share           19.0% SLVT of 103,585 cells, limit 28%
floorplan_final    every macro, aspect and utilization item passed
=================  ==============================================================

The two slew pins are loads of one 44-load net of the output stage, whose
INVx13 driver is SLVT already and has no larger twin. The flow's own
extraction read the same 320.5 ps at the first of them, so the ECO stage's
repair, which judges slew before the reroute, had left it unguarded.

Slew stage
----------

``flow/eco_slew.tcl`` (``5_5_slew.odb``, ahead of the SLVT stage) reads
the extraction of the ECO stage's database from a file, finds every data
net with a load over 310 ps, and moves the farther half of its loads to a
new ``BUFx12f`` SLVT buffer at their centroid, or halfway along the wire for
a net with one load. Only the changed nets are routed, on the wires of
every other net. On this database it found two nets:

::

   [INFO FLW-0978] slew: 2 nets with a load over 310 ps
   [INFO FLW-0979] slew: net4240 (320.5 ps) split, 22 of 44 loads to slew_split_0
   [INFO FLW-0979] slew: u_scorer1\/_22137_ (313.7 ps) split, 1 of 1 loads to slew_split_1

Only the 4 changed nets reached the router (191 guides), and the first
iteration ended with 53 violations after 12.5 minutes at 38.9 GB. From the
second iteration on, 20 metal spacing violations stayed (5 on M1, 15 on
M2) through the eleventh, and the run was stopped 35 minutes into the route. The router
does not move the wires of nets that kept theirs, so a clash between a new
wire and a kept one cannot be resolved. Which nets the markers name was
not read, because the run was stopped before the report was written. The
tool notes report the same kind of stall and a cure, removing the wires of
the nets beside the change too, which was not tried for lack of time.

The stage therefore stays outside the final database (``make eco_slew``),
and the two pins remain the one miss of this run, in ``signoff/pending``.
The ECO revision's layout, which had been set to route its changed nets
alone, now routes every net again by default, like the ECO stage.

Slew by input capacitance
-------------------------

The SLVT stage (``flow/eco_vt.tcl``) now also treats data slew on the
routed wires. A net with a load over 317 ps at either corner has its loads
moved to the threshold voltage whose input pin has the least capacitance,
which in this library is RVT (NAND2x1 pin B at FF: 0.924 fF RVT, 0.955 fF
LVT, 0.985 fF SLVT; BUFx6f pin A: 1.119 fF RVT, 1.159 fF LVT). The twins
share outline, pins and obstructions, so no wire changes. A load moves
only where its outputs keep 50 ps of setup slack; registers, clock gates
and clock buffers stay, and the swaps are undone if hold falls under its
floor. Before it was written into the stage, a probe on this run's final
database with the sign-off run's own FF and SS extraction moved the same
ten loads (eight LVT repair buffers and two LVT NAND2x1) and read the two
pins at 318.8 and 318.6 ps, from 320.5 and 320.3 ps. The setup slack at
the moved loads' outputs was 201.9 ps or more.

The stage on the ECO stage's database of this run (commit dc81b42):

::

   [INFO FLW-0971] vt pass 1: 2 paths under 5.0 ps, 3 cells to SLVT
   [INFO FLW-0976] vt: net net4240, loads up to 320.5 ps, 10 loads moved to least input capacitance, now 318.8 ps
   [INFO FLW-0978] vt: 1 nets with loads over 317.0 ps, 10 loads moved, 0 nets still over 320.0 ps
   [INFO FLW-0975] vt: 13 swaps written to 5_5_vt.odb from a fresh copy of the input

The margin is 1.2 ps. It holds only as long as the wires of this net stay
as routed, since any reroute moves its far-end slew by more than that.

Not done
--------

* The slew stage above with the neighbouring nets rerouted was not tried;
  the slew pass of the SLVT stage took the miss instead (runs/release.rst).
* A first run of the SLVT stage had a fault in its name lookup and moved
  nothing. A second version that also gave SLVT drivers to nets over
  300 ps moved one driver more on a scratch copy, but could not help the
  two pins (their driver is SLVT already), so it was taken out again.
