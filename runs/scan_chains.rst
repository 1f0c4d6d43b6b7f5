Scan chains
===========

The twenty chains are stitched inside the placement step, right after
global placement (``POST_GLOBAL_PLACE_TCL = flow/chains.tcl``). At that
point every flop has a location, and the two steps that follow do the rest
of the work: the resizer buffers the new scan nets against slew and
capacitance, and detailed placement legalizes the buffers that the
stitching adds. Stitching after detailed placement would have needed a
second legalization and a repair of its own.

The final run is ``make place`` at commit 0180e2c with ``NUM_CORES=4``.
It took 10 minutes, for placement alone, because synthesis and the
floorplan of the run before had the same inputs. The stitching reports::

  [INFO FLW-0945] chain 0: 597 flops on clk, 1896 um from port to port
  ...
  [INFO FLW-0945] chain 19: 391 flops on ring_clk, 1292 um from port to port
  [INFO FLW-0946] 116 scan wires longer than 10.0 um buffered

and the resizer then added 13 buffers on 8 nets (``RSZ-0038``).

Chains
------

Lengths and inversion come from the floorplan check, which traces each
chain in ``3_place.odb``. The wire is the Manhattan length from the
``scan_in`` pin through the flop centres to the ``scan_out`` pin, after
detailed placement.

=====  ============  ======  ==============  =========
Chain  Clock         Flops   scan_out        Wire (um)
=====  ============  ======  ==============  =========
0      ``clk``       597     inverted        1,748
1      ``clk``       597     inverted        2,250
2      ``clk``       597     inverted        1,078
3      ``clk``       598     not inverted    1,741
4      ``clk``       597     inverted        1,191
5      ``clk``       597     inverted        1,416
6      ``clk``       598     not inverted    1,353
7      ``clk``       598     not inverted    1,376
8      ``clk``       597     inverted        1,249
9      ``clk``       597     inverted        1,128
10     ``clk``       598     not inverted    1,275
11     ``clk``       598     not inverted    1,350
12     ``clk``       597     inverted        1,420
13     ``clk``       597     inverted        1,516
14     ``clk``       597     inverted        1,764
15     ``clk``       598     not inverted    1,641
16     ``clk``       597     inverted        1,231
17     ``clk``       597     inverted        1,747
18     ``clk``       598     not inverted    1,561
19     ``ring_clk``  391     inverted        1,207
Total                11,741                  29,242
=====  ============  ======  ==============  =========

Chain 19 has 408 places left for the ECO's flop. The four synchronizer
first stages (``u_control/u_run_sync``, ``u_control/u_shift_sync`` and the
two bits of ``u_ring/u_status_sync``) sit mid-chain, each followed by its own
second stage. Before the hop buffers, the median hop between neighbours was
1.5 um, 99% of hops were under 9.5 um, and 15 crossed more than 80 um,
where a lane passes a macro column.

Long hops and functional timing
-------------------------------

The first version connected every ``SI`` straight to the previous flop's
``QN``. Stitched on the seed's global placement and timed in ``func``, the
repair lanes lost about 78 ps. One weight-reader flop's ``QN`` went from
4.5 fF to 17.0 fF and from 80 to 142 ps::

  seed       1    4.5   79.8   79.8 ^ u_band_memory/u_weight_reader/position[0][12]$_DFF_P_/QN
  stitched   2   17.0  141.9  141.9 ^ u_band_memory/u_weight_reader/position[0][12]$_DFF_P_/QN

The stitching now puts a buffer beside the earlier flop of every hop longer
than 10 um, so a long ``SI`` wire no longer loads a functional net. Both
versions were stitched on the same global placement (the seed's
``3_3_place_gp.odb``), then resized, placed in detail and timed at the slow
corner. The unit figures come from ``scripts/report_units.tcl``, and WNS
and TNS from the same databases with the corrected ``func`` constraints
(see the next section):

=====================  ============  ============  ============
Endpoint unit          Not stitched  Stitched      Hop buffers
=====================  ============  ============  ============
``u_repair0``          -12.2 ps      -90.9 ps      -15.0 ps
``u_repair1``          +5.4 ps       -73.4 ps      +1.5 ps
``u_scorer1``          -148.5 ps     -154.6 ps     -154.9 ps
WNS                    -148.5 ps     -154.6 ps     -154.9 ps
TNS                    -37.2 ns      -50.8 ns      -39.2 ns
=====================  ============  ============  ============

On the current RTL the two versions went through the whole flow: the worst
path (``u_scorer1``) moved from -26.8 ps to +4.9 ps, and WNS from
-26.8 ps to +4.3 ps (``make report``).

Ports of chain 19
-----------------

The same timing showed the worst path of the design at a scan port::

  (port)    -673.9 ps  ring_clk -> scan_out[19]
  u_ring    -582.4 ps  scan_in[19] -> u_ring/settings[249]$_SDFF_PP0_/SI

All scan ports had their budgets on ``clk``, but chain 19 shifts on
``ring_clk``, and OpenSTA keeps the ``SI`` checks when ``scan_en`` is held
at 0. ``constraints/knot_msr.sdc`` now budgets ``scan_in[19]`` and
``scan_out[19]`` on ``ring_clk`` in every mode, with the same figures as the
other ports. Both paths then pass with more than 9 ns to spare, and the
constraint checks of all three modes still pass.

Checks
------

The floorplan check passes all 58 items on the final database, among them::

  PASS chain 19: 391 flops on ring_clk, inverting, 1207 um port to port
  PASS chain_balance: clk chains hold 597 to 598 flops, mean 597.4
  PASS chain_coverage: 11741 of 11741 scan flops in a chain
  PASS chain_list: scan_chains.txt matches the traced chains

``make scan_sim`` writes the netlist of ``3_place.odb`` and shifts a
pseudo-random stream through all chains at 100 MHz in Icarus, with the
kit's cell models and an SRAM stub whose read data is unknown. Each chain
compares 512 bits once it is full::

  PASS chain 19: 391 flops on ring_clk, inverting, 512 bits compared, 0 wrong
  20 of 20 chains shift correctly

The run takes about 4 minutes. The placed netlist also passes without the
20 ps that the testbench's copy of the models adds to every flop output,
but it has no clock tree yet, where a zero-delay race can appear.

``make scan_timing`` reads ``constraints/shift.sdc``. As the mode reads,
OpenSTA leaves every flop behind a clock gate unclocked, because the gates'
test enable is held at 1, so 32 of the 40 scan port paths and 20,387
endpoints are untimed there. Sign-off times those. With ``scan_en``
released every flop is clocked and nothing is left::

  INFO shift as read: 32 of 40 scan port paths untimed, worst setup 5188.1 ps, worst hold 104.6 ps
  INFO shift, scan_en released: 0 of 40 scan port paths untimed, worst setup 5188.1 ps, worst hold 9.4 ps
  INFO shift, scan_en released: 0 unconstrained endpoints
  INFO 11741 SI pins, worst setup 5239.1 ps, worst hold 9.4 ps

Clocks are ideal at this stage, so the hold figures say little yet.

Bad inputs
----------

Each check was run once on a broken input, made from the first run's
``3_place.odb`` in a scratch folder. The ``SI`` of position 301 of chain 5
was moved onto the ``QN`` of position 299, so the chain skips one flop and
position 299 drives two ``SI`` pins::

  [$after findITerm SI] disconnect
  [$after findITerm SI] connect [[$before findITerm QN] getNet]

The floorplan check on that database exits with status 1::

  FAIL chain 5: 2 scan loads after position 299
  FAIL chain_balance: clk chains hold 300 to 598 flops, mean 581.7
  FAIL chain_coverage: 11444 of 11741 scan flops in a chain
  FAIL chain_list: chain 5 listed as 597 flops on clk, inverting 1, traced as 300 flops, inverting 0
  54 passed, 4 failed

The shift simulation of its netlist exits with status 1::

  FAIL chain 5: 597 flops on clk, inverting, 512 bits compared, 265 wrong, first after shift edge 596
  19 of 20 chains shift correctly

The simulation also fails, with status 1, on a missing netlist, on a chain
list with one chain, on a chain list with an unreadable line and on a
netlist without ``knot_msr`` (Icarus stops). The shift timing check, given
a copy of the constraints without the ``scan_out`` budgets, stops with
``FLW-0950 ... scan_out[19] has no shift budget; ...``.

Not checked
-----------

* Hold on the shift paths after the clock tree. Direct ``QN`` to ``SI``
  hops have 9.4 ps at the slow corner with ideal clocks; the fast corner
  and the tree's skew will need hold buffers there.
* The shift simulation and the chain check on the routed database
  (``make scan_sim SCAN_ODB=.../6_final.odb``), and the ECO, which must
  append its flop to chain 19 and rewrite the chain list.
* Sign-off's ``rtl``, ``equiv`` and ``crossings`` on the stitched netlist.
  ``signoff/knot_msr.toml`` lists the scan ports under ``[[inserted]]``.
* Capture mode is not simulated, and no patterns are generated.
