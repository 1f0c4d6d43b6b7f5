Own sign-off checks on development databases
============================================

The project's own sign-off scripts were written before the flow reaches a
final database, so we ran them on two development databases. Neither is a
sign-off figure: both have a clock tree but no detailed routing, and their
parasitics are estimates from a global route of the tree, written as SPEF
by ``estimate_parasitics -global_routing -spef_file``. ``make signoff``
has not run yet, because the flow has no final stage.

* Stock tree: the ORFS clock tree step with its defaults on the latest
  placed database (hierarchical synthesis, 51.8% placed), run with two
  threads. It has none of the plan's trunk, gate swaps or SRAM clock
  handling.
* Early tree: an intermediate database of the project's own clock tree
  work (``4_cts.odb``, SHA-1 ``eb4b358``), copied before it changed.

Clock report
------------

``scripts/clock_report.tcl`` reads the database, the flow's slow and fast
libraries, the func constraints with the tree marked as built, and one SPEF
for each corner. It takes the nominal arrival of the rising edge at every
register and macro clock pin, the mean of the early and late arrivals under
the constraints' 5% derates.

==========  ======  ======  ======  ======  ======  =====================
Database    Clock   Corner  Min ps  Mean    Max ps  Skew ps
==========  ======  ======  ======  ======  ======  =====================
Stock tree  clk     slow    413.5   495.6   612.3   198.8
Stock tree  clk     fast    241.0   304.4   390.4   149.4
Stock tree  ring    slow    293.4   301.2   319.8   26.5
Stock tree  ring    fast    178.6   185.9   195.8   17.2
Early tree  clk     slow    403.6   465.0   524.6   121.0
Early tree  clk     fast    245.2   288.3   336.3   91.1
Early tree  ring    slow    277.7   286.2   293.0   15.4
Early tree  ring    fast    164.9   172.4   178.6   13.7
==========  ======  ======  ======  ======  ======  =====================

``clk`` has 11,346 sinks, 20 of them SRAM clock pins, and ``ring_clk`` 393.
On the early tree the latest ``clk`` sink is an SRAM
(``u_repair_buffer/line_macro[0]``, 524.6 ps at slow), so the macros set
the insertion delay there.

Each SRAM is compared with the mean arrival of the ``clk`` registers in the
channel that its pins face, alongside the macro (134 to 557 registers). On
the early tree the line-buffer macros of the analysis side lead by up to
5.5 ps at slow and 14.4 ps at fast, within the 40 ps of the plan. Every band
macro lags instead, by 55.5 to 75.0 ps at slow, which the SRAM lead check does
not catch but which adds to the macros' 50 ps hold::

  PASS sram_clock_lead: at slow: largest lead 5.5 ps at u_analysis_buffer/line_macro[1].u_sram/u_macro, limit 40 ps (largest lag 75.0 ps at u_band_memory/g_set[1].g_macro[3].u_sram/u_macro)
  FAIL clock_insertion: clk at slow: 524.6 ps at u_repair_buffer/line_macro[0].u_sram/u_macro/clk, limit 350 ps
  FAIL clock_skew: clk at slow: 121.0 ps over 11346 sinks, limit 80 ps
  7 passed, 3 failed

The stock tree also misses the lead, by 64.3 ps at the analysis macros.

The report refused a SPEF from ``estimate_parasitics -placement``, which
leaves out clock nets, and a missing SPEF, with exit status 2::

  ERROR 821 clock drivers have no parasitics in the SPEF, first clk
  ERROR cannot read build/flow/results/asap7/knot_msr/base/6_final.spef

SLVT share
----------

``scripts/vt_share.tcl`` counts standard cells by flavor, leaving out taps,
fill, decap and macros.

=================  ========  ======  ======  ======
Database           Cells     SLVT    LVT     RVT
=================  ========  ======  ======  ======
Placed             98,171    15.0%   22.0%   63.0%
Stock tree         99,572    15.0%   22.7%   62.3%
Early tree         104,148   15.8%   22.9%   61.3%
=================  ========  ======  ======  ======

All three pass the 28% limit. A scratch copy of the stock tree with every
third RVT cell swapped to its SLVT twin failed with status 1, and a missing
database with status 2::

  FAIL slvt_share: 35.8% of 99572 cells are SLVT, limit 28%

Floorplan check on a final database
-----------------------------------

``scripts/check_floorplan.tcl`` now takes ``FINAL_ODB`` in place of
``PLACED_ODB``. On a final database it also requires every signal net with
two or more pins to be routed. On every database it reads the routed wires
through the wire decoder and checks the drop analysis feed points against
the straps. The earlier loop over wire shapes called a method that
``dbWire`` does not have, which a placed database never reached.

On the placed database the check still passes, now with 35 items. On the
stock tree given as a final database it failed with status 1::

  FAIL signal_routing: 0 signal nets routed, 101455 with two or more pins unrouted
  FAIL supply VDD: 1401 instances with VDD unconnected
  FAIL supply VSS: 1401 instances with VSS unconnected

The supply misses are real for that database: the stock tree step adds
buffers without a ``global_connect``. A scratch copy with an M8 wire on
``out_valid``, checked with a feed point moved 5.4 um onto the other rail,
failed as well::

  FAIL signal_layers: 1 signal nets above M7, first out_valid
  FAIL power_sources: 242 VDD and 242 VSS feed points, 1 off their rail's straps, first VDD 26.460 43.710 on VSS

A point written without its comma was reported as an unread line.

Drop analysis feed points
-------------------------

``scripts/power_sources.tcl`` reads the floorplan's M9 straps and writes
``signoff/knot_msr.sources.toml``, which the sign-off configuration
includes. The straps matched ``flow/power.tcl`` (1.6 um wide, 10.8 um
pitch on each rail, the first VSS strap 2.7 um from the core edge and each
VDD strap 5.4 um east of a VSS strap). Each rail got 35 bumps and 242 feed points on its 33 straps. With
a copy of ``flow/power.tcl`` at a 12 um pitch the generator stopped::

  ERROR VDD straps at 10.26 and 21.06 um, power.tcl pitch 12.0

The drop itself was not run: it needs the final netlist's power.

make signoff
------------

We ran the target with the stock tree standing in for the final database
and ``echo`` in place of the sign-off command. Every step ran, and the
summary failed on the missing ``report.json`` and on the own misses, with
``scan_sim`` and ``xsim`` not yet written. It proposed these rows for
``signoff/pending``::

  clock_insertion           clk at slow: 612.3 ps at u_repair0/pixel[42]$_DFF_P_/CLK, limit 350 ps; ...
  scan_sim                  exit 2: make[1]: *** No rule to make target 'scan_sim'.  Stop.
  signal_routing            0 signal nets routed, 101455 with two or more pins unrouted

``signoff/pending`` is not written yet, because no figure comes from a
final database.
