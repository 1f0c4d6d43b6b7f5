Release runs
============

Third clean-checkout run, resumed with two SRAM clock buffers in the clock stage
--------------------------------------------------------------------------------

In the same clone, after commit 1378374 (the clock stage's list gains
``sram_clock_buffer_12`` and ``sram_clock_buffer_14``, LVT to RVT,
``runs/clock_stage.rst``, Second list change), ``make final NUM_CORES=4``
ran the clock stage again from the SLVT stage's database, then the final
report and GDS (08:57 to 10:41 UTC on 2026-12-26). No earlier stage ran:
the stage's input stamp was the only one to change. Commit 55ac4c2, made
after the stage had started, changes one figure in a comment of its list
(365 to 364 ps of setup, the single-corner session's 364.3 ps); the clone
kept 1378374's script, so at head the stage's stamp differs from this
run's and a resumed build runs the stage again with the same swaps. The stage took 40
minutes, most of them in its closing report (``runs/clock_stage.rst``,
Sign-off). So that the final report would not run
beside the ECO route, that make was held stopped from 09:37 to 10:25.

The ECO revision was laid out on the stage's database by ``make
eco_layout`` (09:23 to 10:25), started while the stage's closing report
still ran, from a database written by the same two swaps on the stage's
earlier output; it is byte for byte the one that the stage then wrote
(sha256 ``8911aa80...``). Its SLVT and driver stages followed by the
commands of the Makefile's rule, then its final report and GDS (to
10:41)::

   [INFO FLW-0983] patch: 94 gates and 1 register added, 16 register inputs rewired
   [INFO FLW-0989] 30 dead gates swept
   [INFO RSZ-0032] Inserted 82 hold buffers.
   [INFO FLW-0960] diagonal: 178 cells added, resized or moved, 342 nets changed, 165 wires removed
   [INFO FLW-0941] diagonal: 853 clock nets held with FIXED copies of their wires, 1 routed again: {clknet_leaf_7_u_ring\/settings_clock}
   [INFO FLW-0969] diagonal: wires of 103732 routed nets removed for a full reroute
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0942] diagonal: 853 held nets given back their wires, 0 changed by the router
   [INFO FLW-0950] diagonal slow: setup WNS 0.0 ps, TNS 0.0 ns, hold WNS 10.8 ps
   [INFO FLW-0950] diagonal fast: setup WNS 0.0 ps, TNS 0.0 ns, hold WNS 7.8 ps
   [INFO FLW-0939] drive slow: setup 4.5 ps, hold 10.8 ps

The router took 52.0 min at a peak of 37.6 GB, through the same 28,058
violations after its first iteration as the run below. With commit 87a96f4
(the emptied ``signoff/pending_eco``) in the clone, ``make signoff_eco
NUM_CORES=4 SIGNOFF_CORES=7 SIGNOFF_FLAGS=--record`` ran from 10:43 to
11:39::

   SIGNOFF PASS knot_msr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       10 of 10 items passed, 309 s
   PASS  slack        54 of 54 items passed, 1109 s
   PASS  drc          3 of 3 items passed, 2146 s
   PASS  routing      6 of 6 items passed, 2388 s
   PASS  goals        4 of 4 items passed, 0 s

Setup +4.55 ps at SS in ``func`` (+540.8 ps in ``shift`` and
``capture``), hold +10.8 ps at SS and +7.8 ps at FF in every mode, clock
pin slew 39.7 ps at TT, port register skew 35.7 ps, drop 1.28% (9.0 mV),
150.7 mW, 99,993 synthesized and 102,437 placed cells, 177 cells added or
moved against 200, 0 router violations and 0 DRC markers outside the 17
rules that stock blocks break too. Every figure of the sign-off report
equals the run below's but the power, which differs in the fourth
decimal of a milliwatt, and the RTL simulation's run time. Every own check passes: ``scan_sim`` (chain 19
with 392 flops on ``ring_clk``), ``xsim``, ``label_loop`` (+274.0 ps),
``vt_share`` (20.0%), ``floorplan_final``, ``clock_wires`` (853 of 854
clock nets with the base's loads, wires and vias; the ring leaf with the
new flop rerouted) and ``clock_report`` (``clk`` 339.3 and 245.6 ps, skew
62.2 and 59.1 ps at SS and FF; ``ring_clk`` 257.2 and 159.3 ps, skew
16.2 and 21.2 ps)::

   PASS sram_clock_lead: at slow: largest lead 34.5 ps at u_band_memory/g_set[1].g_macro[2].u_sram/u_macro, limit 40 ps (largest lag -12.3 ps at u_band_memory/g_set[0].g_macro[1].u_sram/u_macro)
   PASS sram_clock_lead: at fast: largest lead 36.2 ps at u_analysis_buffer/line_macro[1].u_sram/u_macro, limit 40 ps (largest lag -4.6 ps at u_band_memory/g_set[0].g_macro[1].u_sram/u_macro)

``g_set[2].g_macro[2]``, 40.4 ps ahead in the run below, reads 28.5 ps.
``scripts/signoff_summary.py``: SUMMARY PASS.

The base revision's sign-off, started at 10:41 beside the ECO revision's
by the commands of ``make signoff``'s recipe, was ended at 10:47 by the
machine's out-of-memory kill of its main process (14.7 GB resident; the
ECO revision's main process held about 13 GB later in its run); it wrote
no report. The same
commands ran it again alone from 11:24 (``signoff run signoff/knot_msr.toml
-j 8 --record``, then the own checks and ``scripts/signoff_summary.py``)::

   SIGNOFF PASS knot_msr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  slack        54 of 54 items passed, 1072 s
   PASS  routing      6 of 6 items passed, 2418 s

Every figure of its report equals that of the base revision's second
sign-off run below but the power (fourth decimal of a milliwatt) and the
RTL simulation's run time: setup +2.7 ps at SS in ``func``, hold +8.7 ps
at SS and +1.75 ps at FF, clock pin slew 40.0 ps at TT, port register
skew 36.0 ps, drop 1.28% (9.0 mV), 150.7 mW, 100,275 synthesized and
102,290 placed cells.

Its own checks, on its final database and that run's extraction, pass:
``scan_sim`` (20 of 20 chains), ``xsim``, ``label_loop`` (+265.6 ps),
``vt_share`` (20.0%), ``floorplan_final`` and ``clock_report`` (``clk``
339.7 and 246.0 ps, skew 63.5 and 60.4 ps at SS and FF; ``ring_clk``
258.6 and 160.3 ps, skew 17.7 and 22.2 ps)::

   PASS sram_clock_lead: at slow: largest lead 33.6 ps at u_repair_buffer/line_macro[1].u_sram/u_macro, limit 40 ps (largest lag -7.8 ps at u_band_memory/g_set[0].g_macro[1].u_sram/u_macro)
   PASS sram_clock_lead: at fast: largest lead 35.6 ps at u_analysis_buffer/line_macro[1].u_sram/u_macro, limit 40 ps (largest lag -0.8 ps at u_band_memory/g_set[0].g_macro[1].u_sram/u_macro)

``g_set[2].g_macro[0]`` and ``g_set[2].g_macro[2]`` lead by 26.6 and
27.4 ps at SS, as the probe of ``runs/clock_stage.rst`` had read.
``scripts/signoff_summary.py``: SUMMARY PASS. ``runs/signoff.csv`` holds
both runs' figures; against the runs below only the base revision's
power changed in it (150.678 to 150.677 mW).

So both revisions of the current layout give SIGNOFF PASS with every own
check. The layout picture, written again from the base's final database
by ``make final_image``, is the same file.

Third clean-checkout run, resumed: the ECO revision with FIXED clock wires
--------------------------------------------------------------------------

In the same clone, after commit 6a98b42 (``flow/eco_route_held.tcl``
holds each clock net with a FIXED copy of its wire, ``runs/clock_wires.rst``),
the ECO revision's layout database and final database of the run below
were moved aside and ``make build/flow/results/asap7/knot_msr/eco/6_final.gds
NUM_CORES=8`` laid the revision out again from the base's ``5_6_clock.odb``
(04:00 to 05:29 UTC on 2026-12-26); no base stage ran. Commit 26564ab (the
emptied pending list) was pulled before ``make signoff_eco NUM_CORES=8
SIGNOFF_FLAGS=--record`` started (05:29). The layout::

   [INFO FLW-0983] patch: 94 gates and 1 register added, 16 register inputs rewired
   [INFO FLW-0989] 30 dead gates swept
   [INFO RSZ-0032] Inserted 82 hold buffers.
   [INFO FLW-0960] diagonal: 178 cells added, resized or moved, 342 nets changed, 165 wires removed
   [INFO FLW-0941] diagonal: 853 clock nets held with FIXED copies of their wires, 1 routed again: {clknet_leaf_7_u_ring\/settings_clock}
   [INFO FLW-0969] diagonal: wires of 103732 routed nets removed for a full reroute
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0942] diagonal: 853 held clock nets given back their wires, 0 changed by the router
   [INFO FLW-0950] diagonal slow: setup WNS 0.0 ps, TNS 0.0 ns, hold WNS 10.8 ps
   [INFO FLW-0950] diagonal fast: setup WNS 0.0 ps, TNS 0.0 ns, hold WNS 7.8 ps
   [INFO FLW-0937] drive: net net4300, driver u_labeler\/stage\[4\]\[10\]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL, loads 353.8 -> 307.0 ps
   [INFO FLW-0939] drive slow: setup 4.5 ps, hold 10.8 ps

The router took 65.9 min at a peak of 37.6 GB; its first iteration ended
at 28,058 violations (26,625 with the clock nets held as special wires).
The 82 hold buffers come from ``repair_timing -hold`` to the flow's 10 ps
margin (``HOLD_SLACK_MARGIN``) with ``scan_en`` free and the resets'
false paths lifted, as in the base's ECO stage: 121 endpoints were under
the margin at the start, the worst +1.8 ps at
``u_repair_buffer/right[2][18]/SI``, and its log names as the worst at each
tenth step the input stages' skid slots (``u_analysis_in/slot``,
``u_repair_in/slot``), scan inputs (``SI``) and the analysis buffer's
beat registers. The base revision's hold ends lower than release 1.0's
(+1.75 against +7.5 ps at FF), so more endpoints lie under the margin.
The SLVT stage's closing report read setup -533.3 ps at SS again, which
the driver stage's fresh session of its database does not repeat
(+4.5 ps). The same report's path-group listing, printed after that line
in the same session, shows every group met and +4.55 ps at the worst
``clk`` endpoint (``u_scorer1/terms.column[1].level_s1[0][12]``, the
sign-off run's figure), so the -533.3 ps is the session's worst-slack
query after the swaps rather than a path; why that query is stale was
not read. The sign-off command::

   SIGNOFF PASS knot_msr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       10 of 10 items passed, 297 s
   PASS  slack        54 of 54 items passed, 1255 s
   PASS  drc          3 of 3 items passed, 2314 s
   PASS  routing      6 of 6 items passed, 2826 s
   PASS  goals        4 of 4 items passed, 0 s

Setup +4.55 ps at SS in ``func`` (+540.8 ps in ``shift`` and
``capture``), hold +10.8 ps at SS and +7.8 ps at FF in every mode, clock
pin slew 39.7 ps at TT, port register skew 35.7 ps, drop 1.28% (9.0 mV),
150.7 mW, 99,993 synthesized and 102,437 placed cells, 177 cells added or
moved against 200, 0 router violations and 0 DRC markers outside the
17 rules that stock blocks break too (107,997 markers there, not judged).

Own checks on the sign-off run's extraction: ``scan_sim`` (20 chains;
chain 19 with 392 flops on ``ring_clk``), ``xsim``, ``label_loop``
(+274.0 ps), ``vt_share`` (20.0%), ``floorplan_final`` and
``clock_wires`` pass::

   clock nets: 854 in the base, 854 in the ECO revision, 594 cells new in the ECO revision
   clock nets with the same loads, wires and vias: 853
   rerouted branch: clknet_leaf_7_u_ring\/settings_clock: new load u_ring\/settings\[383\]$_SDFF_PP0_
   CLOCK WIRES PASS

``clock_report`` passes insertion and skew (``clk`` 339.3 and 245.6 ps,
skew 63.9 and 59.1 ps at SS and FF; ``ring_clk`` 257.2 and 159.3 ps, skew
16.2 and 21.2 ps) and fails the SRAM lead at SS::

   FAIL sram_clock_lead: at slow: largest lead 40.4 ps at u_band_memory/g_set[2].g_macro[2].u_sram/u_macro, limit 40 ps (largest lag -12.3 ps at u_band_memory/g_set[0].g_macro[1].u_sram/u_macro)
   PASS sram_clock_lead: at fast: largest lead 36.2 ps at u_analysis_buffer/line_macro[1].u_sram/u_macro, limit 40 ps (largest lag -4.6 ps at u_band_memory/g_set[0].g_macro[1].u_sram/u_macro)

The base revision reads 39.3 ps at the same macro (macro 276.7 ps,
registers at its pins 316.0 ps at SS); the ECO revision reads 275.5 and
315.8 ps. Its clock tree is the base's, cell for cell and wire for wire,
so the 1.2 ps by which the macro's clock comes earlier is the load of the
signal wires routed again beside its clock path. The requirements set no
SRAM lead and sign-off timing at the macro pins passes; the miss stands in
``signoff/pending_eco``, and ``scripts/signoff_summary.py`` on the run
gives SUMMARY OPEN. Moving the lead needs a clock cell of the base
revision, and so a new layout and sign-off of both revisions.

``make views_eco`` on these databases wrote all eleven views, and ``make
views`` those of the base revision, both with the corrected model check
(``runs/views.rst``, Views of the current layout).

Third clean-checkout run, resumed with the clock stage and the ECO revision
---------------------------------------------------------------------------

The clock threshold-voltage stage (``runs/clock_stage.rst``) was run in
the clone of the run below by its make target, with the script that
commit 0e6bd82 holds (22:57 to 23:01 UTC on 2026-12-25); the clone was
then brought to 0e6bd82 and ``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--record`` resumed at 23:03 from the final report, the
stage's input stamp matching. No stage before it changed. Commits 37f89f0
(the ECO revision's route with the clock tree held) and 98c8afe (the
emptied pending list) were pulled at 23:10, as the sign-off command
started, and it had read the pending list of the run below: it failed the
four pending timing rows with nothing under them and passed every timing
item (setup +2.7 ps at SS, hold +1.75 ps at FF). The command was run again on the same databases (01:10 to 01:48 UTC
on 2026-12-26) with the emptied list::

   SIGNOFF PASS knot_msr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  slack        54 of 54 items passed, 1069 s

Setup +2.7 ps at SS in ``func`` (+539.9 ps in ``shift`` and ``capture``),
hold +8.7 ps at SS and +1.75 ps at FF in every mode (``scan_in[4]``),
clock pin slew 40.0 ps at TT, port register skew 36.0 ps, drop 1.28%
(9.0 mV), 150.7 mW, 100,275 synthesized and 102,290 placed cells, 52.1%
utilization. The own checks of the resumed ``make signoff`` (before the
second sign-off run, on the same databases) passed: ``scan_sim`` 20 of
20 chains, ``xsim``, ``clock_report`` (``clk`` insertion 339.7 and 246.0
ps, skew 63.5 and 60.4 ps at SS and FF; ``ring_clk`` 258.6 and 160.3 ps,
skew 17.7 and 22.2 ps; SRAM lead at most 39.3 ps at SS and 35.6 ps at FF,
one macro 7.8 ps behind), ``label_loop`` (+265.6 ps), ``vt_share``
(20.0%) and ``floorplan_final``. ``scripts/signoff_summary.py`` on the
second run's report and those checks: SUMMARY PASS. ``make port_timing``
read +48.3 ps of setup from ``repair_valid`` and +147.4 ps to
``repair_ready`` at SS, and +0.3 ps of hold from ``scan_in[4]`` and +43.7
ps to ``scan_out[11]`` at FF (its session takes another reference register
than the sign-off run, ``runs/clock_stage.rst``).

The ECO revision was then laid out on that base by the same ``make
signoff`` (``flow/eco_diagonal.tcl`` with the clock tree held, commit
37f89f0)::

   [INFO FLW-0983] patch: 94 gates and 1 register added, 16 register inputs rewired
   [INFO FLW-0989] 30 dead gates swept
   [INFO RSZ-0032] Inserted 82 hold buffers.
   [INFO FLW-0960] diagonal: 178 cells added, resized or moved, 342 nets changed, 165 wires removed
   [INFO FLW-0941] diagonal: 853 clock nets held with their wires, 1 routed again: {clknet_leaf_7_u_ring\/settings_clock}
   [INFO FLW-0969] diagonal: wires of 103732 routed nets removed for a full reroute
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0942] diagonal: 853 held clock nets given back their wires, 0 with another shape count
   [INFO FLW-0950] diagonal slow: setup WNS 0.0 ps, TNS 0.0 ns, hold WNS 10.3 ps
   [INFO FLW-0950] diagonal fast: setup WNS 0.0 ps, TNS 0.0 ns, hold WNS 8.5 ps

The router took 49.7 min at a peak of 37.9 GB; its first iteration ended
at 26,625 violations, against 17,664 for the base's own detailed route.
The hold repair ahead of the route, to the base ECO stage's margin, added
82 buffers where release 1.0 added 7 (121 endpoints under the margin);
which paths they serve was not read. The base's own hold at FF is lower
than release 1.0's (+1.75 against +7.5 ps). The one clock net routed again is
the ring leaf that gains the new flop.

The ECO revision's SLVT stage found no setup path to treat and one net
with loads over 317 ps, ``net4300``, driven by ``u_labeler/stage[4][10]``
(SDFHx1, LVT) with the patch's 21 diagonal gates among its 25 loads. It
moved one load and left the net at 359.6 ps at SS. Its own closing report
read setup -534.7 ps at SS after that swap, which a fresh session of the
written database does not repeat (+8.9 ps, flow's extraction); the cause
was not read. The sign-off command on this database was stopped by the
machine's memory (its process killed, exit 137) because the base's second
sign-off run was started beside it; its own checks ran without the sign-off
extraction and passed, ``clock_wires`` included (853 of 854 clock nets the
same, the ring leaf with the new flop rerouted).

The driver stage (``flow/eco_drive.tcl``, commit f0f0532) moves such a
driver to SLVT: ``u_labeler/stage[4][10]`` to ``SDFHx1_ASAP7_75t_SL``,
loads 359.6 to 311.8 ps at SS, setup +8.9 ps and hold +10.3 and +8.5 ps
on the flow's extraction. It ran on the ECO revision's ``5_5_vt.odb`` in
the same clone, its result was copied to ``6_1_fill.odb`` as the Makefile
now does, and ``make signoff_eco NUM_CORES=8 SIGNOFF_FLAGS=--record`` ran
the final report, the GDS, the sign-off command and the own checks alone
on the machine::

   SIGNOFF FAIL knot_msr_eco (not signed off): 27 passed; failed: routing, drc; not applicable: antenna, rebuilt, levels, faults, record
   FAIL  routing      5 of 16 items passed, 2759 s
        fail rules/Corner_Spacing/M2: 48 ... analysis_win_pixels[488] and clock_leaf_16_net at 145.685 136.557 um ...
        fail rules/Corner_Spacing/M3: 130 ... analysis_win_pixels[232] and clock_branch_analysis_buffer_0_net at 88.695 144.317 um ...
        fail rules/Corner_Spacing/M4: 6, rules/Lef58EolKeepOut/M3: 3, M4: 18, M5: 9, rules/Lef58SpacingEndOfLine/M3: 1, M4: 5, M5: 3, rules/Metal_Spacing/M4: 2, M5: 1
   FAIL  drc          3 of 7 items passed, 2027 s
        fail rule/M2.S.6: 13, rule/M3.S.6: 62, rule/M4.S.2: 8, rule/M5.S.2: 2; stock blocks have none
   PASS  frozen       10 of 10 items passed, 287 s
   PASS  slack        54 of 54 items passed, 908 s
   PASS  goals        4 of 4 items passed, 0 s

Every routing marker pairs a clock net held through the route with a
signal net routed beside it (runs/clock_wires.rst, On the ECO revision).
Setup +8.9 ps at SS (+541.1 ps in ``shift`` and ``capture``), hold
+10.3 ps at SS and +8.5 ps at FF, clock pin slew 39.3 ps, port register
skew 34.7 ps, drop 1.28% (9.0 mV), 150.6 mW, 99,993 synthesized and
102,437 placed cells, 177 cells added or moved against 200, mutants 29 of
30 and 20 of 20. The own checks, on the sign-off run's extraction, all
passed: ``scan_sim`` (chain 19 with 392 flops), ``xsim``,
``clock_report`` (``clk`` 337.4 and 244.1 ps, skew 60.8 and 57.9 ps;
SRAM lead at most 38.4 ps), ``label_loop`` (+265.5 ps), ``vt_share``
(20.0%), ``floorplan_final`` and ``clock_wires``. ``make port_timing
PORT_REVISION=eco`` read +44.9 ps of setup from ``repair_valid`` and
+147.0 ps to ``repair_ready`` at SS, and +8.3 ps of hold from
``repair_data[72]`` and +44.1 ps to ``scan_out[11]`` at FF.

The two sign-off runs side by side exhausted the machine's memory; the
sign-off command needs the machine to itself, as the detailed router
does.

Third clean-checkout run, with the corrected port permits
---------------------------------------------------------

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` started at 15:09 UTC
on 2026-12-25 in a fresh clone of commit eae58ec, the RTL with the port
permits of ``runs/interlocks.rst``, on a machine with an empty
``/var/cache``. It stopped twice and was resumed in the same clone, each
time from the stage that had failed:

* The clock tree stage stopped with ``key "slow" not known in
  dictionary``: ``u_analysis_buffer/line_macro[2]`` reached no register
  within three cells of its pins, so its SRAM tap had no register arrival
  to aim at. Commit 477abe5 widens the search a level at a time (four
  levels found 113 registers), and the run went on from the tree at
  15:54.
* The ECO stage kept the clock nets' wires through its reroute (commit
  cb61e4e) and stopped in the router with DRT-0206, 41 kept clock nets
  broken (``runs/clock_wires.rst``). Commit 4918696 turns that off, and the
  run went on from the ECO stage at 18:39.

The other commits pulled into the clone change the bench, the ECO
revision's bench runs, documents and records, which no stage before
sign-off reads. Synthesis took 4.7 min, global placement 10.9 min, the
clock tree 10.6 min, global route 32.2 min and detailed route 78.4 min
(71 min in the router, 0 violations, 35.9 GB peak), the ECO stage's
reroute 55 min (38.1 GB peak). This machine routed more slowly than the
one of the earlier runs (56 min for the same stage there).

After the detailed route the flow's own extraction read::

   [INFO FLW-0950] eco_start slow: setup WNS -17.3 ps, TNS -0.0 ns, hold WNS 6.3 ps
   [INFO FLW-0950] eco_start fast: setup WNS 0.0 ps, TNS 0.0 ns, hold WNS -4.6 ps
   [INFO FLW-0951] eco_start clk slow: 11383 sinks, insertion 263.7 to 340.4 ps, skew 76.6 ps

The ECO stage split one clock leaf, added 37 cells for slew and
capacitance and 210 repeaters, and sized up 7 of 11 drivers; after its
reroute::

   [INFO FLW-0950] eco slow: setup WNS -33.2 ps, TNS -0.1 ns, hold WNS 8.7 ps
   [INFO FLW-0950] eco fast: setup WNS 0.0 ps, TNS 0.0 ns, hold WNS -0.1 ps
   [INFO FLW-0956] eco: nets with a data load over 320 ps at the slow corner after the reroute: 0, worst 0.0 ps
   [INFO FLW-0966] eco: register clock pins over 55 ps at the slow corner: 0, worst 49.8 ps

and the SLVT stage moved 37 cells and left::

   [INFO FLW-0950] 5_5_vt slow: setup WNS -11.0 ps, TNS -0.0 ns, hold WNS 8.7 ps
   [INFO FLW-0950] 5_5_vt fast: setup WNS 0.0 ps, TNS 0.0 ns, hold WNS -0.1 ps

The worst path after the ECO stage runs from the analysis window's row
parity (``u_analysis_buffer/parity_copies.copy[9].parity``) into the first
stage of scorer lane 1 (``terms.column[1].level_s1[0][12]``), the same
path that bound the earlier layouts. Its launch register is clocked at
339.8 ps and its capture register at 270.7 ps at SS, so the tree's skew
costs it 49.7 ps after 19.4 ps of reconvergence credit. The tree was balanced on placement estimates
to 60.6 ps of skew, and the routed tree reads 75.0 ps.

The sign-off command on the base revision (20:06 to 20:43)::

   SIGNOFF FAIL knot_msr (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  slack        50 of 54 items passed, 871 s
        fail setup/func/SS: -0.010972 ns (at least 0), u_analysis_buffer/center[0][56]$_DFFE_PP_/QN to u_scorer1/terms.column[1].level_s1[0][12]$_DFF_P_/D; 1 of 26081 endpoints miss, by 0.01097 ns in all
        fail hold/func/FF: -0.003203 ns (at least 0), scan_in[4] to u_repair_buffer/right[2][18]$_DFFE_PP_/SI; 1 of 26071 endpoints miss, by 0.003203 ns in all

with the same hold miss in ``shift`` and ``capture``. Every other item
passed: bench 16 of 16 items (the new interlock cases included), gatesim
24 of 24, equivalence, ``rtl``, DRC, LVS, routing (0 violations),
electrical, clocks (pin slew 40.0 ps at TT, port register skew 36.0 ps)
and drop (1.28%, 9.0 mV). Power read 150.7 mW and the design 100,275
synthesized and 102,290 placed cells.

Own checks: ``scan_sim`` 20 of 20 chains, ``xsim``, ``label_loop``
(+265.6 ps), ``vt_share`` (20.0% SLVT) and ``floorplan_final`` (60 of 60)
passed. ``clock_report`` passed insertion (``clk`` 339.7 ps at SS, 246.0
ps at FF; ``ring_clk`` 258.6 and 160.3 ps) and skew (``clk`` 75.0 and
62.8 ps, ``ring_clk`` 17.7 and 22.2 ps) and failed the SRAM clock lead::

   FAIL sram_clock_lead: at slow: largest lead 49.0 ps at u_repair_buffer/line_macro[1].u_sram/u_macro, limit 40 ps (largest lag -7.8 ps at u_band_memory/g_set[0].g_macro[1].u_sram/u_macro)
   FAIL sram_clock_lead: at fast: largest lead 42.6 ps at u_analysis_buffer/line_macro[1].u_sram/u_macro, limit 40 ps (largest lag -0.8 ps at u_band_memory/g_set[0].g_macro[1].u_sram/u_macro)

The five misses stood in ``signoff/pending`` until the next section's
run. ``make port_timing`` on the
final database read +48.3 ps of setup from ``repair_valid`` and +147.4 ps
to ``repair_ready`` at SS, and -0.1 ps of hold from ``scan_in[4]`` and
+39.1 ps to ``scan_out[11]`` at FF. The make target then went on to the
ECO revision's synthesis and was stopped there. The ECO revision has not
been built on this base, and ``make clock_wires`` has not run on a real
pair of databases.


Second clean-checkout run, with the first slew cure
---------------------------------------------------

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` started at 23:02 UTC
on 2026-12-24 in a fresh clone of commit 929a910 (the first slew cure,
below under Cure in the flow) with an empty ``build/``. During global
placement the clone was brought to commit 36c2c75, which changes only
this record, the README and ``signoff/pending``, none of which the flow
reads before sign-off. Synthesis took 3.3 min, global placement 11.0 min,
the clock tree 7.7 min, global route 43.4 min and detailed route 56.3 min
(0 violations). The placed database had the checksum of both earlier
builds; the clock tree stage's had not (see Where the builds part).

The ECO stage with the first cure added 354 cells in its design rule
repair (repeaters on 293 long wires) and sized up 10 drivers, and its full
reroute ended with 0 violations after 53 minutes at a peak of 38.7 GB.
On its own extraction it then read:

::

   [INFO FLW-0950] eco slow: setup WNS -31.8 ps, TNS -0.0 ns, hold WNS 8.8 ps
   [INFO FLW-0956] eco: nets with a data load over 320 ps at the slow corner after the reroute: 1, worst 456.5 ps
   [WARNING FLW-0957] eco: u_scorer1\/_63436_ drives a load at 456.5 ps

Both misses came from the cure itself:

* The worst setup path (``u_analysis_buffer/center[0][42]`` to
  ``chroma_b_correction_s1[0]`` of scorer lane 1, the endpoint that the
  earlier runs also left nearest zero) now ended in ``wire24641``, a
  BUFx2 that the long-wire repair had put on its last net: 76 ps in
  ``_76994_`` (OA211x2) into 12 fF and 54 ps in the buffer. The repair
  and the setup repair after it judge a new net on no extracted wire at
  all, so the loss showed only after the reroute.
* ``knot_size_up`` took the cell of the next larger area as the next size.
  For XNOR2x2 that is XNOR2x1, which is larger and weaker; the lower aim
  of 256 ps had picked ``u_scorer1/_63436_`` (257 ps at its load) for it,
  and after the reroute its load stood at 456.5 ps.

The SLVT stage brought setup to -15.3 ps with 9 cells and could not move
the slew. The final report and GDS followed, and the run was stopped at
02:25 UTC at the start of the base revision's sign-off, since both misses
were certain; the ECO revision was not built.

Commit aa2c9bf corrects both: the repeaters come in a second repair pass
that leaves alone every net whose driver has less than 100 ps of setup
slack, and a driver is sized up to the next larger drive strength of the
same function and flavour, never to a weaker cell. The corrected ECO
stage then ran on the same build's routed database (``5_3_fillcell.odb``,
the clone at commit aa2c9bf, the stage, the SLVT stage, the final report
and GDS run by their recipes one after another, not by ``make``):

::

   [INFO FLW-0955] eco: design rule repair added 57 cells for slew and capacitance, 279 repeaters on long nets; 20261 nets under 100 ps of setup slack kept from repeaters
   [INFO FLW-0965] 10 of 16 drivers over 256.0 ps sized up
   [INFO FLW-0960] eco: 424 cells added, resized or moved, 866 nets changed, 468 wires removed
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0950] eco slow: setup WNS 0.0 ps, TNS 0.0 ns, hold WNS 11.3 ps
   [INFO FLW-0950] eco fast: setup WNS 0.0 ps, TNS 0.0 ns, hold WNS 7.1 ps
   [INFO FLW-0956] eco: nets with a data load over 320 ps at the slow corner after the reroute: 0, worst 0.0 ps
   [INFO FLW-0966] eco: register clock pins over 55 ps at the slow corner: 7, worst 58.9 ps

The stage took 66 minutes (51 of them in the reroute, 38.3 GB peak), the
SLVT stage found nothing to do (0 paths under its 5 ps aim, 0 nets over
317 ps), and the final report read +0.28 ps of setup at SS on the flow's
extraction (``u_analysis_buffer/center[0][42]`` to
``level_s1[0][12]`` of scorer lane 1), hold +11.3 ps at SS and +7.1 ps at
FF, ``clk`` insertion 276.0 to 342.0 ps at SS (skew 66.0 ps) and 191.6 to
237.5 ps at FF. The setup margin on the flow's reading is thin; the sign-off
command reads its own extraction.

``signoff run signoff/knot_msr.toml -j 8`` on that final database (03:41
to 04:20 UTC, without ``--record``) gave::

   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   PASS  clocks       24 of 24 items passed
   SIGNOFF PASS knot_msr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures: setup +0.28 ps at SS in ``func`` (+497.6 ps in ``shift`` and
``capture``), hold +11.3 ps at SS and +7.2 ps at FF, ``clk`` arrival
311.9 ps at SS, clock skew 51.7 ps, clock pin slew 54.1 ps at TT (43.5 ps
in the first clean-checkout run; the ECO stage splits clock leaves only
ahead of its reroute, and after it 7 register clock pins stood over its
55 ps aim at SS, worst 58.9 ps), port register skew
30.1 ps, drop 1.53% (10.7 mV), 150.8 mW, 103,910 cells placed, 52.3%
utilization, 0 router and 0 DRC violations. The own checks were not run
on it, and the ECO revision was not built on it. Setup holds by 0.28 ps
only.

First clean-checkout run
------------------------

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone
of commit 45d2082 with an empty ``build/``, from 15:07 UTC on
2026-12-24. It built the base revision from the RTL: synthesis 3.7 min,
global placement 10.5 min, clock tree 9.2 min, global route 49.6 min
(slowed by a CI run beside it), detailed route 60.4 min (0 violations,
36.7 GB peak), the ECO stage 56 min with its full reroute, the SLVT stage
and the final report, then ran the sign-off command and the own checks on
the base revision (18:58 to 19:43) and went on to the ECO revision: its
synthesis, the patch on the new base's ``5_5_vt.odb`` (94 gates and 1
register, 28 swept, 98 cells added or resized), repair, full reroute (0
violations), SLVT stage (2 cells), final report and GDS (19:43 to 21:05),
then its sign-off run and own checks. The target ended at 21:55 UTC
(6 h 49 min in all) with exit status 2, the base summary failing. The
views of both revisions then built from its final databases
(``runs/views.rst``, Clean-checkout views).

Base revision::

   SIGNOFF FAIL knot_msr (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  electrical   16 of 19 items passed
        fail slew/func/SS: 1 pins over; worst u_repair0/_08330_/A 0.3481 ns (at most 0.32)

ECO revision::

   SIGNOFF FAIL knot_msr_eco (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record
   FAIL  electrical   16 of 19 items passed
        fail slew/func/SS: 1 pins over; worst u_repair0/_08330_/A 0.3479 ns (at most 0.32)

On both revisions every own check passed (scan_sim, xsim, clock_report,
label_loop, vt_share, floorplan_final), and ``frozen`` and ``goals``
passed on the ECO revision (98 cells added or moved against 200). Each
summary failed on the sign-off command's one miss, the same pin in both,
which ``signoff/pending`` did not list then and lists now. ECO revision
figures: setup +1.4 ps at SS in ``func`` and +510.8 ps in ``shift``,
hold +10.7 ps at SS and +9.1 ps at FF, clock pin slew 43.2 ps, port
register skew 28.1 ps, drop 1.58% (11.1 mV), 150.8 mW, 103,652 cells,
52.2% utilization, 0 router violations, label loop +243.5 ps, ``clk``
insertion 337.4 ps at SS and 235.0 ps at FF, SRAM clock lead 35.6 ps,
chain 19 with 392 flops shifted without error. The run's ``--record`` wrote
``runs/signoff_clean_checkout.csv`` (the stepwise run's figures stay in
``runs/signoff.csv``).

==========================  ==========================  ==========================
Figure                      Clean-checkout run          Stepwise run (below)
==========================  ==========================  ==========================
Setup, ``func`` SS          +9.3 ps                     +12.8 ps
Setup, ``shift``/capture    +510.0 ps                   +513.8 ps
Hold, worst                 +7.6 ps FF, +11.0 ps SS     +7.5 ps FF, +8.0 ps SS
Data slew                   0.3481 ns at SS (fail)      passed
Clock pin slew, TT          43.5 ps                     45.7 ps
Port register skew, SS      28.3 ps                     27.3 ps
Static IR drop              1.58% (11.1 mV)             1.58% (11.1 mV)
Power on the workload       150.8 mW                    150.8 mW
Cells placed                103,582                     103,585
Utilization                 52.2%                       52.2%
``clk`` insertion SS, FF    338.4 ps, 235.1 ps          337.5 ps, 235.7 ps
``clk`` skew SS, FF         62.9 ps, 44.5 ps            62.1 ps, 45.1 ps
``ring_clk`` insertion      260.5 ps, 157.8 ps          258.9 ps, 157.0 ps
SRAM clock lead SS, FF      36.3 ps, 23.5 ps            36.8 ps, 23.3 ps
Label loop at SS            +240.3 ps                   +241.3 ps
SLVT share                  19.0%                       19.0%
==========================  ==========================  ==========================

Where the builds part
~~~~~~~~~~~~~~~~~~~~~

The synthesis, floorplan and placement databases of this run have the
checksums of the earlier build's (``3_5_place_dp`` 066caf4). The clock
tree stage's log is the same line for line, but its database is not
(69688f4 before, 238cc5a here), and global routing diverged from there
(one more hold endpoint, a few tracks more or less on M4 and M6). The
detailed router's iterations ran 29,317 / 2,969 / 1,733 / 77 violations
against 29,321 / 2,934 / 1,747 / 33 and both ended at 0. The ECO stage
started at -18.0 ps of setup (-4.8 before) and ended at -4.9 ps, which
the SLVT stage closed with 17 cells.

The cause was read afterwards on that run's placed database. Four more
runs of the clock tree stage from it (two at eight threads, two at one)
each gave a database of its own, yet the tree builder's output
(``4_1_pre_repair_hold_setup.odb``) was the same in all, and so were
the stage's logs. Written to DEF, two of the databases differ only in
the order of the loads on 3 to 11 of the ``clock_branch_*`` nets, with
the same cells, places and connections. The balancing step of the stage
(``flow/clocked.tcl``) visits the clock taps in the order of
``lsort -dictionary`` on the instances' Tcl handles, which spell memory
addresses, so the taps' pad buffers join their branch net in an order
that changes from run to run, even on one thread. The global router
takes a net's pins in that order, and the route parts from there.
A handle reads, for example, ``_e835626a14560000_p_odb__dbInst``.
From commit cef51c0 the stage sorts the taps by name; two runs of it from
the same placed database (two threads each) then wrote databases with the
same checksum, and the same clock figures as before (``clk`` at SS 290.2
to 343.7 ps, skew 53.5 ps). No build past the clock tree has been made
with that order yet.

Cause of the slew miss
~~~~~~~~~~~~~~~~~~~~~~

``u_repair0/_08330_`` (INVx1 RVT) is the only load of ``net18588``,
which the placement buffer ``place18589`` (BUFx3 LVT) drives from 120 um
away along the same row (x 233.1 to 353.9 um, y 34.3 um). The net carries
the repair lane's ``pixel[20]`` towards the output stage with 368 ps of
setup slack. Probes on the run's databases with the flow's extraction:

==============================  ==============================  ==========================
                                ECO stage input (``5_3``)       Final database
==============================  ==============================  ==========================
Wire on M2 / M3 / M4            118.7 / 10.6 / 1.9 um           115.9 / 9.9 / 4.6 um
Net resistance                  4.2 kOhm                        4.0 kOhm
Net capacitance                 15.1 fF                         34.4 fF
Slew at the load, worst corner  125 ps                          348.1 ps
==============================  ==============================  ==========================

The ECO stage's slew repair reads the extraction of its input, where the
net stood at 125 ps, so it had nothing to do; its full reroute then laid
about the same length on M2 and the capacitance more than doubled (how
much of it is coupling to neighbouring wires was not read apart). The SLVT stage's slew pass keeps wires and moves loads to
the flavour with the least input capacitance, which cannot help a single
0.5 fF load on 34 fF of wire; the ECO revision keeps the base's wires
until its own full reroute, which gave the net 347.9 ps again. The
driver's own output slew is 112 ps at
SS, so the wire alone makes most of the 327 ps there. The cure planned
is a repeater on long nets ahead of the reroute: on the ECO stage's input,
``repair_design -max_wire_length 100`` added 290 buffers on 286 nets and
left the worst setup slack on placement estimates at +10.2 ps (a probe). 297 signal nets
of the final database span more than 100 um, 114 more than 120 um.

Cure in the flow
~~~~~~~~~~~~~~~~

From commit 929a910 the ECO stage's design rule repair aims 20% under the
limit (256 ps) and puts a repeater on every net longer than 100 um, ahead
of the full reroute; the drivers that the extracted wires still put over
256 ps get the next larger size, as before at 300 ps. After the reroute the
stage counts the data loads over 320 ps at the slow corner (FLW-0956) and
names their drivers (FLW-0957). The margin comes from the clean-checkout
run's final database (a probe at SS with the run's SPEF): besides the
failing pin, four pins stood at 300 to 312 ps, on nets of 68 to 101 um
driven by AO21x1, XNOR2x2, BUFx2 and BUFx5 cells, so 5% under the limit
was too little for what a reroute moves.

A probe ran the stage up to its route on that run's ``5_3_fillcell.odb``
with the new settings: 357 buffers on 344 nets (293 of them long wires)
and 7 cells resized by the repair, 8 of 13 drivers then sized up, and after
the setup and hold repair the worst slack on the stage's extraction was
+7.4 ps for setup and +10.0 ps for hold (the stage's start: -18.0 ps and
-11.9 ps at FF). The probe stopped before the route; the layout with the
cure comes from the next clean-checkout run.

Stepwise release run
--------------------

This run continued the ECO closure run (``runs/eco_closure.rst``) in its
own clone. The base revision's routed database and its ECO stage are that
run's (commit ac397ed to the routed database, the ECO stage of commit
7a86ea7, whose scripts later commits leave as they were). From there it
ran with the scripts of commit dc81b42 (the SLVT stage with its slew pass)
and the pending list of commit bdc81b5 (empty), at eight threads:

1. the SLVT stage on the ECO stage's database (``5_5_vt.odb``, 3 minutes);
2. the ECO revision from that database: patch, placement of the new
   cells, setup and hold repair, full reroute, the SLVT stage, final report
   and GDS (72 minutes in all, 52 of them in detailed routing at a peak of
   37.9 GB);
3. the base revision's final report and GDS (8 minutes);
4. ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record``, which runs the
   sign-off command and the own checks on the base revision and then on
   the ECO revision (97 minutes). ``runs/signoff.csv`` holds both runs'
   figures.

The ECO revision's final database was older by file time than the base's
final report of step 3, which it does not read (the report only rewrote
the base's final files from the same ``5_5_vt.odb``), so its files were
touched in order ahead of step 4 to keep make from building it again.
Its layout read the base's SPEF of the ECO closure run, whose wires are
the same (the SLVT stage changes no wire; the new SPEF has the same size,
159,053,635 bytes).

Verdicts
~~~~~~~~

::

   SIGNOFF PASS knot_msr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS knot_msr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every own check passed on both revisions (``build/signoff/summary.txt``
and ``summary_eco.txt``: SUMMARY PASS).

==========================  =============================  =============================
Figure                      Base revision                  ECO revision
==========================  =============================  =============================
Setup, ``func`` SS          +12.8 ps                       +13.3 ps
Setup, ``shift``/capture    +513.8 ps                      +514.6 ps
Hold, worst                 +7.5 ps at FF, +8.0 ps at SS   +9.3 ps at FF, +11.9 ps at SS
Data slew                   passed (19 of 19 items)        passed (19 of 19 items)
Clock pin slew, TT          45.7 ps                        43.2 ps
Port register skew, SS      27.3 ps                        27.5 ps
Static IR drop              1.58% (11.1 mV)                1.58% (11.1 mV)
Power on the workload       150.8 mW                       150.8 mW
Cells placed                103,585                        103,659
Utilization                 52.2%                          52.2%
ECO cells added or moved    (none)                         102 added, 28 removed, 0 moved
                                                           (goal at most 200)
``clk`` insertion SS, FF    337.5 ps, 235.7 ps             337.8 ps, 235.5 ps
``clk`` skew SS, FF         62.1 ps, 45.1 ps               62.5 ps, 45.0 ps
``ring_clk`` insertion      258.9 ps, 157.0 ps             258.0 ps, 156.2 ps
``ring_clk`` skew           22.7 ps, 23.4 ps               21.9 ps, 22.5 ps
SRAM clock lead SS, FF      36.8 ps, 23.3 ps               37.0 ps, 22.8 ps
Label loop at SS            +241.3 ps                      +246.0 ps
SLVT share                  19.0%                          19.0%
Chain 19 (scan_sim)         391 flops, 0 wrong             392 flops, 0 wrong
==========================  =============================  =============================

The base revision's data slew miss of the ECO closure run (two pins at
320.5 and 320.3 ps at FF) is gone: the SLVT stage's slew pass moved ten
loads of that net to RVT, which has the least input capacitance, and the
sign-off extraction is unchanged because no wire moved
(``runs/eco_closure.rst``, Slew by input capacitance). On the ECO
revision the pass found no net over 317 ps after its full reroute.

ECO revision layout
~~~~~~~~~~~~~~~~~~~

``flow/eco_diagonal.tcl`` on the base's ``5_5_vt.odb`` of this run:

::

   [INFO FLW-0983] patch: 94 gates and 1 register added, 16 register inputs rewired
   [INFO FLW-0987] chain 19: u_ring\/settings\[383\]$_SDFF_PP0_ between u_ring\/settings\[380\]$_SDFF_PP0_ and u_ring\/settings\[382\]$_SDFF_PP0_ (position 319), 0.0 um of hop added
   [INFO FLW-0989] 28 dead gates swept
   [INFO RSZ-0032] Inserted 7 hold buffers.
   [INFO FLW-0960] diagonal: 102 cells added, resized or moved, 183 nets changed, 81 wires removed
   [INFO FLW-0969] diagonal: wires of all 105958 routed nets removed for a full reroute
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0950] diagonal slow: setup WNS 0.0 ps, TNS 0.0 ns, hold WNS 11.9 ps
   [INFO FLW-0950] diagonal fast: setup WNS 0.0 ps, TNS 0.0 ns, hold WNS 9.3 ps

The repair also sized one new driver, ``u_ring/diagonal_28``, to INVx2
RVT for 365.8 ps at its loads on placement estimates. The SLVT stage then
moved no cell. ``make eco_count`` against the base's ``5_5_vt.odb``:
``PASS eco_count: 102 added, 0 moved, 28 removed, 0 resized; added and
moved 102 against 200``. ``make eco_equiv`` on the ECO revision's final
database: ``PASS equiv_spot: u_labeler and u_ring, 2954 points``, all
proven. The sign-off command's ``frozen`` check (ports, pins, pin order,
outline, clock tree, V7 to M9 against the base's ``6_final.odb``, the new
ring flop excepted) and its ``equiv`` check against the ECO synthesis
passed.

Not done
~~~~~~~~

* This build was not one ``make signoff`` from an empty checkout: the
  base revision's routed database and ECO stage come from the ECO closure
  run, and the steps above were run in turn in the same build. The
  clean-checkout run (above) did build everything in one target, and
  missed data slew on both revisions.
* The base's data slew passes by 1.2 ps at its worst pin, a margin that a
  reroute of that net would not keep.
* The ``rtl`` check rests on 20,000 random cycles for 165 of 38,372
  compare points in the scorer's squares, as its note says.
