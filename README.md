# Knot-MSR

Knot-MSR is the pixel-shift motion segmentation and repair block of a
still-camera processor. It scores each composite pixel of a four-shot
pixel-shift capture for color consistency against a 16-segment noise model,
joins motion pixels into 8-connected regions through a label table, keeps
the regions that hold a strong pixel, dilates them into a soft-edge weight,
and rebuilds the masked pixels from one reference shot along the Sobel
direction. It is one flat block in ASAP7 at 1.06 GHz (0.943 ns) with twenty
`fakeram_256x128` macros, two 112-bit input streams, one 96-bit output
stream and a serial register ring on its own clock.

![Routed layout, cells coloured by unit, macros grey](runs/final.png)

## Release 1.0

Release 1.0 is commit bdc81b5, the scripts and pending list that the
release run used (`runs/release.rst`). Later commits change records,
this README, the script that writes the hand-off timing models and the
`make ci` target, and also two flow stages: the ECO stage's slew repair
(commits 929a910 and aa2c9bf) and the order in which the clock tree
stage visits its taps (cef51c0). A build of the current flow is therefore
not the released layout. Both revisions give SIGNOFF PASS with every project check
passing:

    SIGNOFF PASS knot_msr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS knot_msr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The base revision ships; the ECO revision (the diagonal rule, one new ring
bit, clear at reset) is delivered beside it and awaits the image-quality
team's approval. The release run did not start from an empty checkout: the
base revision's routed database and ECO stage come from the ECO closure
run (`runs/eco_closure.rst`, a clean clone of commit ac397ed to the routed
database and the ECO stage of commit 7a86ea7, which later commits leave as
they were), and the SLVT stage, the ECO revision's layout, both final
reports and both sign-off runs followed in the same build with the scripts
of commit dc81b42 (`runs/release.rst`).

A `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record` from an empty
checkout of commit 45d2082 (same scripts as bdc81b5 for every stage) built
both revisions to GDS in six hours (15:07 to 21:05 UTC on 2026-12-24), ran
both sign-offs and did not reproduce that result:

    SIGNOFF FAIL knot_msr (not signed off): 27 passed; failed: electrical; ...
    SIGNOFF FAIL knot_msr_eco (not signed off): 28 passed; failed: electrical; ...

Each fails one item, data slew at SS, at the same pin:
`u_repair0/_08330_/A` reads 0.3481 ns (base) and 0.3479 ns (ECO) against
0.32. Every other sign-off item and every own check passed on both,
`frozen` and the ECO budget (98 of 200) included. After the ECO stage's
full reroute a 120 um two-pin net on M2 carried twice its earlier
capacitance (`runs/release.rst`, First clean-checkout run).

A second `make signoff` from an empty checkout, of commit 929a910 with a
first cure in the ECO stage (repair 20% under the slew limit, repeaters on
nets over 100 um), was stopped at the base revision's sign-off: the cure
itself had put a BUFx2 on the worst setup path (-31.8 ps after the
reroute, -15.3 ps after the SLVT stage) and sized an XNOR2x2 to the
weaker XNOR2x1 (456.5 ps at its load). Commit aa2c9bf keeps repeaters off
nets under 100 ps of setup slack and sizes by drive strength. That ECO
stage, run by its recipes on the same build's routed database, left no
data load over 320 ps and +0.28 ps of setup on the flow's extraction, and
the sign-off command on the base revision's final database gave:

    SIGNOFF PASS knot_msr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +0.28 ps at SS, hold +11.3 ps at SS and +7.2 ps at FF, clock
pin slew 54.1 ps at TT (limit 60), port register skew 30.1 ps, drop
1.53%, 150.8 mW and 103,910 cells, 0 router and DRC violations.

That is not a clean-checkout run: the ECO revision was not built on it,
the own checks were not run, and no `make signoff` of the current flow
has been run from an empty checkout (`runs/release.rst`, Second
clean-checkout run). Release 1.0 therefore stands on the stepwise build.

## Targets and results

The RTL is frozen at commit e692635. Since then `rtl/` has changed only by
one assertion in the grower (commit 0734563), and later work went into the
flow, the constraints and the checks. The outline is the one fixed at the
freeze (`doc/plan.rst`, Floorplan). Every figure below is from the release
run's `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record` (`runs/release.rst`,
`runs/signoff.csv`) unless the row names another run. The layout picture
is of the ECO closure run's final database, whose cells and wires the base
revision's signed database keeps (the release run changed only the
threshold voltage of 13 cells).

| Target | Limit | Base revision | ECO revision | Run |
|---|---|---|---|---|
| Band period at the output | at most 8,448 cycles | 8,193 | 8,193 | bench `workload` |
| Repair latency | at most 525 cycles | 525 | 525 | bench `workload` |
| Bench runs on the RTL | all pass | 16 of 16 items | pass | `signoff` bench |
| Bench runs on both netlists | all pass | 24 of 24 | pass | `signoff` gatesim |
| Mutants caught, all modules | 26 of 30 | 29 of 30 | pass | `signoff` mutants |
| Mutants caught, control logic | 14 of 20 | 20 of 20 | pass | `signoff` mutants |
| RTL line and branch coverage | 90% | lines 100%, branches 99.7% | pass | `signoff` coverage |
| Setup at SS, routed, `func` | 0 ps | +12.8 ps | +13.3 ps | `signoff` slack |
| Setup in `shift`, `capture` at SS | 0 ps | +513.8 ps | +514.6 ps | `signoff` slack |
| Hold, routed, every mode | 0 ps | +8.0 ps at SS, +7.5 ps at FF | +11.9 ps at SS, +9.3 ps at FF | `signoff` slack |
| Label loop at SS, routed | one cycle at 943 ps, no added latency | +241.3 ps | +246.0 ps | `make label_loop` |
| Clock insertion delay at SS, FF | at most 350 ps | `clk` 337.5, 235.7 ps; `ring_clk` 258.9, 157.0 ps | `clk` 337.8, 235.5 ps; `ring_clk` 258.0, 156.2 ps | `make clock_report` |
| Clock skew at SS, FF | at most 80 ps | `clk` 62.1, 45.1 ps; `ring_clk` 22.7, 23.4 ps | `clk` 62.5, 45.0 ps; `ring_clk` 21.9, 22.5 ps | `make clock_report` |
| SRAM clock offset | at most 40 ps ahead | 36.8 ps ahead at most | 37.0 ps ahead at most | `make clock_report` |
| Clock pin slew at TT | at most 60 ps | 45.7 ps | 43.2 ps | `signoff` clocks |
| Port register skew at SS | within 47.2 ps of the mean | 27.3 ps | 27.5 ps | `signoff` clocks |
| Data slew | 0.32 ns | pass (worst 318.8 ps by the flow's reading) | pass | `signoff` electrical |
| Final netlist against the RTL | pass | pass | pass (patched RTL) | `signoff` rtl |
| ECO cells added or moved | at most 200 | | 102 added, 0 moved (28 removed) | `signoff` goals, `make eco_count` |
| Frozen base layout | ports, pins, outline, clock tree, M8 and M9 | | pass | `signoff` frozen |
| Die area | at most 83,310 um2 | 83,308 um2 (363.85 x 228.96 um) | same | `signoff` goals |
| Utilization at the floorplan | 52% | 51.4% (52.2% routed) | 52.2% routed | floorplan check, `signoff` placement |
| Aspect ratio | near 1.6:1 | 359.53 x 224.64 um core, 1.600:1 | same | floorplan check |
| Synthesized cells | about 50,000 (limit 150,000) | 100,047; 103,585 placed | 99,699; 103,659 placed | `signoff` size (`runs/cell_count.rst`) |
| Label table entries | 32 to 64 | 32 | 32 | |
| Scan chains | 20 of at most 800 flops | 20 chains, 596 to 598 flops on `clk`, 391 on `ring_clk`; all shift on the final netlist | chain 19 392 flops; all shift | `make scan_sim` |
| SLVT share | at most 28% of cells | 19.0% | 19.0% | `make vt_share` |
| Static IR drop | 2.5% per rail | 1.58% (11.1 mV) | 1.58% (11.1 mV) | `signoff` ir |
| Power on the workload | none set | 150.8 mW, 113.6 mW of it in the macros (estimate) | 150.8 mW | `signoff` power |
| Routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass | same | `signoff` routing, drc, lvs |
| Equivalence, crossings, structure, parasitics | pass | pass | pass | `signoff` equiv, crossings, structure, parasitics |

## What is closed and what is open

Closed:
- the specification (`doc/plan.rst`, `doc/interface.rst`, `doc/integration.rst`)
  and the review table (`doc/design_review.rst`);
- the bit-exact reference model (`model/knot_model.py`) and its generated
  test cases (`tests/cases`, made by `tests/gen_cases.py`);
- the full RTL, frozen, with the self-checking testbench passing on the RTL
  and on both netlists, mutants and coverage above their bars (both in CI),
  and no control output unknown after the resets in a four-state
  simulation;
- constraints for `func`, `shift` and `capture`, with every clock-domain
  crossing listed by scheme, and `scan_en` timed to every scan-enable pin
  in the test modes;
- 20 scan chains stitched by location, each scan input buffered at its
  port, `scan_en` built as a fanout tree, every chain flushed by the shift
  simulation on the final netlist;
- the clock tree by lane, which meets insertion, skew and SRAM offset on
  the routed, extracted database, with every name that the flow makes
  checked against instances and nets (`make names_test`);
- the synthesis that keeps the RTL's register names, so that the final
  netlist passes the `rtl` check;
- the post-route ECO stage (`make eco`), which repairs clock leaves,
  slew, setup and hold on the routed database and routes every net again,
  and the SLVT stage after it, which takes the last setup misses on the
  routed wires and moves the loads of a net near the slew limit to the
  threshold voltage with the least input capacitance. The GDS of an ECO
  database had lost 12 M2 shapes because the stage wrote its database
  after an extraction, which reorders every wire; it now writes ahead of
  it (`runs/eco.rst`, Cause of the GDS fault);
- SIGNOFF PASS of the base revision with every own check, and so an empty
  `signoff/pending`;
- the ECO revision: specification, model, cases, RTL patch, review,
  synthesis, layout on the signed base with a full reroute (102 cells
  added, 0 moved, against 200), SIGNOFF PASS with every own check
  (`runs/release.rst`);
- the hand-off views of both revisions (`make views`, `make views_eco`;
  `runs/views.rst`, `doc/integration.rst`). Each timing model is checked
  against the session that wrote it; the first release models had
  clock-to-output arcs 12 to 45 ps too long, because a latency report
  came ahead of the write (`runs/views.rst`, Model check).

Open:
- no `make signoff` from an empty checkout has signed off the ECO
  revision. The first (commit 45d2082) missed data slew at one pin on both
  revisions; the second (commit 929a910) was stopped when its slew cure
  cost setup and slew elsewhere. The corrected cure (commit aa2c9bf) has
  been run only as the ECO stage of that second build, whose base
  revision then gave SIGNOFF PASS with +0.28 ps of setup at SS. A whole
  clean-checkout run takes about seven hours (`runs/release.rst`);
- the clock tree stage is repeatable since commit cef51c0 (taps visited by
  name, not by Tcl handle); no build past the tree has used that order;
- setup margins are thin: the base revision of the corrected ECO stage
  holds by 0.28 ps at SS, and its clock pin slew reads 54.1 ps against 60;
  in the stepwise build the base revision's data slew passes by 1.2 ps at
  its worst pin, and the ECO revision of the clean-checkout run kept
  +1.4 ps of setup at SS;
- the design is about twice the planned 50,000 cells, mostly in the two
  scorer lanes, with the label table already at its smallest accepted size;
- one mutant of the grower's clock-gate enable still counts as a survivor
  of the `mutants` check, which simulates the RTL without its assertions.
  The grower's gating assertion catches it in every bench run on the RTL,
  and that it changes no port is argued flop by flop but not proved
  (`tests/cases/README.rst`);
- the four-state simulation covers the RTL only (`runs/xsim.rst`);
- the slew stage that buffers far loads and routes only changed nets
  (`make eco_slew`) stalled at 20 spacing violations and stays outside
  the flow (`runs/eco_closure.rst`);
- a still vertical color edge scores as motion, because the chroma terms
  are second differences across columns (`doc/plan.rst`, Limitations).

## Tools

The project needs the `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog 13 (for
`make xsim` and `make scan_sim`), KLayout, Python 3 with NumPy, and GNU make.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench, coverage and mutants, the flow through global placement, `signoff --early` on the placed database, the constraint and floorplan checks, and the constraint check's failure test |
| `make xsim` | Four-state Icarus simulation of the RTL from flops at X (`runs/xsim.rst`) |
| `make place` | Synthesis, floorplan and placement into `build/flow` |
| `make final` | The clock tree, global and detailed route, fill, the ECO and SLVT stages, the final database and the GDS (`make cts`, `make grt` and `make route` stop earlier) |
| `make eco` | The post-route ECO stage on the routed database, ahead of the SLVT stage and the final report (`runs/eco.rst`) |
| `make eco_slew` | The slew stage on the ECO stage's database, outside the build and CI; last run at commit 0988552 (`runs/eco_closure.rst`) |
| `make eco_rtl` | The ECO revision's RTL, testbenches and design description in `build/eco`, from `eco/diagonal_link.patch` on the frozen files |
| `make eco_bench` | The bench on the ECO revision with `diagonal_rule` clear and set, and the `diagonal` case on the base revision (`ECO_OUT=` for the logs) |
| `make eco_synth` | The ECO revision's RTL through the flow's synthesis and scan swap (`FLOW_VARIANT=eco`) |
| `make eco_patch`, `make eco_layout` | The ECO revision's cell patch against the signed base database, and its layout change, repair and route (`ECO_DETAILED_ROUTE=0` stops at global route; `runs/eco_revision.rst`) |
| `make eco_count` | Cells added, removed, resized and moved by the ECO revision, against the budget of 200 |
| `make eco_timing`, `make eco_equiv` | Placement-estimate timing of the patched database, and a register-by-register proof of its labeler and ring against the ECO synthesis |
| `make eco_final` | The ECO revision's final report and GDS |
| `make signoff_eco` | `signoff run` on the ECO revision (`signoff/knot_msr_eco.toml`) and the project's own checks of its database, with a summary in `build/signoff/summary_eco.txt` |
| `make eco_buffers` | Ten buffers on the routed database, routed by the ECO stage's steps, outside the build and CI; last run at commit b8e3540 (`runs/eco.rst`) |
| `make final_image` | The layout picture of the final database |
| `make views` | The base revision's hand-off views in `build/views/base` (`doc/integration.rst`) |
| `make views_eco` | The ECO revision's hand-off views in `build/views/eco` |
| `make clock_report`, `make label_loop`, `make vt_share`, `make floorplan_final` | The project's own checks of the final database |
| `make clock_wires` | Compares every clock net's loads, wires and vias in the ECO revision's final database with the base's; only the net that gains the new flop may differ (an own check of the ECO revision) |
| `make port_timing` | Worst port paths of a revision (`PORT_REVISION=base` or `eco`) at SS and FF in `func`, on the sign-off run's extraction |
| `make checks`, `make constraints_test` | The constraint check of every mode on the placed design (no `check_setup` warning may remain), and the same check seen to fail in every mode without the output delays of `ring_out` |
| `make image` | The layout picture of the placed design |
| `make signoff` | The flow to the final database, `signoff run` in every mode and the project's own checks of both revisions, with summaries in `build/signoff/summary.txt` and `summary_eco.txt`; it fails when either revision fails or does not build (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |
| `make sources` | Regenerates the drop analysis feed points (`signoff/knot_msr.sources.toml`) from the floorplan |
| `make scan_sim` | Shift simulation of every scan chain on the placed netlist (`SCAN_ODB=` for a later database; `make signoff` gives the final one) |
| `make scan_timing` | Scan port budgets, shift paths and the `scan_en` tree's timing against the `shift` constraints |
| `make names_test` | Checks that the flow scripts refuse a name that an instance or a net already has |
| `python3 tests/gen_cases.py` | Regenerates the test cases |
| `python3 model/knot_model.py tests/cases/NAME` | Checks a case against the model |

CI calls `.ci/run`, which installs what is missing and runs `make ci`. Its
function checks (lock, design, bench, coverage, mutants; output in
`build/signoff/ci`) run beside the flow to global placement. On a clean
clone of commit 271fdc7 on an otherwise idle machine, `.ci/run` passed in
1,673 s (28 min), no faster than the serial target's 26 min of an earlier
run: at four cores the mutants take about 10 minutes, and the flow's
global placement stays the longest step. CI is still over its 20 minute
aim.
