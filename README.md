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

## Release 1.0 and the current layout

Release 1.0 is commit bdc81b5, a stepwise build in which both revisions
gave SIGNOFF PASS with every project check (`runs/release.rst`). Its RTL
has a defect that commits b68d697 and eae58ec correct: each input port
took two beats past a closed interlock into its skid buffer, so the first
two beats of a repair band offered as soon as the band rule allows left
after 2,169 cycles against the 525 of the interface note, and the analysis
port waited inside a row instead of before it (`runs/interlocks.rst`). No
release holds the correction yet.

The current layout was built in one clone by `make signoff NUM_CORES=8
SIGNOFF_FLAGS=--record`, started from an empty clone of commit eae58ec
(15:09 UTC on 2026-12-25) and resumed in the same clone from the stage that
had changed or failed (`runs/release.rst`, Third clean-checkout run):

1. at the clock tree, where a macro reached no register within three cells
   (commit 477abe5 widens the search), and in the ECO stage, where keeping
   the clock nets' wires through its reroute broke 41 of them (commit
   4918696 turns that off). That base missed sign-off by one setup endpoint
   (-11.0 ps at SS), one scan-input hold endpoint (-3.2 ps at FF) and its
   own SRAM clock lead check (49.0 ps ahead against 40);
2. at commit 0e6bd82, after the new clock threshold-voltage stage
   (`runs/clock_stage.rst`: five cells on the routed wires, no route):
   the final report, sign-off, the own checks and the ECO revision, laid
   out on that base with the clock tree held (commit 37f89f0,
   `runs/clock_wires.rst`, pulled with the emptied pending list of commit
   98c8afe as the sign-off command started);
3. at commit f0f0532, after the ECO revision's new driver stage
   (`flow/eco_drive.tcl`), whose first sign-off run had been stopped by the
   machine's memory: the ECO revision's final report, sign-off and own
   checks (`make signoff_eco`);
4. at commit 6a98b42, after the ECO revision's route came to hold the
   clock nets with FIXED copies of their wires (`runs/clock_wires.rst`):
   the ECO revision's layout, final report and GDS, then its sign-off and
   own checks with the emptied pending list of commit 26564ab. That
   revision read an SRAM clock lead of 40.4 ps at SS against the plan's
   40, where the base read 39.3: its reroute takes coupling off the band
   memory's clock nets;
5. at commit 1378374, after the clock stage's list gained the RVT clock
   buffers of the two band memory SRAMs that led most
   (`runs/clock_stage.rst`, Second list change): the base revision's clock
   stage, final report and GDS, the ECO revision laid out again on it
   (from a byte-identical copy of the stage's database, started while the
   stage's closing report still ran), and the sign-off and own checks of
   both, with the emptied pending list of commit 87a96f4. Commit 55ac4c2,
   after the run, changes one figure in a comment of the stage's list. The base revision's sign-off run beside the ECO
   revision's was ended by the machine's memory (out-of-memory kill, no
   report) and was run again alone by the same commands.

The commits pulled in between change no stage before the resume that
follows them other than the ones named.

Base revision (step 5, `runs/release.rst`):

    SIGNOFF PASS knot_msr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with every own check passing (`scan_sim`, `xsim`, `clock_report`,
`label_loop`, `vt_share`, `floorplan_final`). Its margins are thin where
the clock stage took the misses: setup +2.7 ps at SS on the one scorer
endpoint and hold +1.75 ps at FF from `scan_in[4]`. The SRAM clock lead
is at most 33.6 ps at SS against 40.

ECO revision (step 5, `runs/release.rst`):

    SIGNOFF PASS knot_msr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Routing (0 markers) and DRC pass, as do `frozen` (10 of 10), `slack`
(setup +4.55 ps at SS, hold +7.8 ps at FF) and `goals` (177 cells added or
moved against 200). Every own check passes on its final database with
the sign-off run's extraction: `clock_wires` (853 of 854 clock nets with
the base's wires and vias; the ring leaf that gains the new flop routed
again) and `clock_report`, whose SRAM clock lead is at most 34.5 ps at SS
(28.5 ps at the macro that read 40.4 in step 4). The revision's summary
reads SUMMARY PASS.

## Targets and results

The RTL was frozen at commit e692635. Since then `rtl/` has changed by one
assertion in the grower (commit 0734563) and by the port permits of
commits b68d697 and eae58ec (`runs/interlocks.rst`). The outline is the one
fixed at the freeze (`doc/plan.rst`, Floorplan). Both columns are the
current layout described above (`runs/release.rst`, Third clean-checkout
run, resumed; `runs/signoff.csv`), both from step 5. The layout picture is
of the base revision's final database (`make final_image` on step 5's
gives the same file as on step 2's).

| Target | Limit | Base revision | ECO revision | Run |
|---|---|---|---|---|
| Band period at the output | at most 8,448 cycles | 8,193 | 8,193 | bench `workload` |
| Repair latency | at most 525 cycles | 525 | 525 | bench `workload` |
| Bench runs on the RTL | all pass | 16 of 16 items | 16 of 16 items | `signoff` bench |
| Bench runs on both netlists | all pass | 24 of 24 | 24 of 24 | `signoff` gatesim |
| Mutants caught, all modules | 26 of 30 | 29 of 30 | 29 of 30 | `signoff` mutants |
| Mutants caught, control logic | 14 of 20 | 20 of 20 | 20 of 20 | `signoff` mutants |
| RTL line and branch coverage | 90% | lines 100%, branches 99.7% | pass | `signoff` coverage |
| Setup at SS, routed, `func` | 0 ps | +2.7 ps | +4.55 ps | `signoff` slack |
| Setup in `shift`, `capture` at SS | 0 ps | +539.9 ps | +540.8 ps | `signoff` slack |
| Hold, routed, every mode | 0 ps | +8.7 ps at SS, +1.75 ps at FF | +10.8 ps at SS, +7.8 ps at FF | `signoff` slack |
| Label loop at SS, routed | one cycle at 943 ps, no added latency | +265.6 ps | +274.0 ps | `make label_loop` |
| Clock insertion delay at SS, FF | at most 350 ps | `clk` 339.7, 246.0 ps; `ring_clk` 258.6, 160.3 ps | `clk` 339.3, 245.6 ps; `ring_clk` 257.2, 159.3 ps | `make clock_report` |
| Clock skew at SS, FF | at most 80 ps | `clk` 63.5, 60.4 ps; `ring_clk` 17.7, 22.2 ps | `clk` 62.2, 59.1 ps; `ring_clk` 16.2, 21.2 ps | `make clock_report` |
| SRAM clock lead | at most 40 ps | 33.6 ps ahead at SS, 35.6 ps at FF; one macro 7.8 ps behind | 34.5 ps ahead at SS, 36.2 ps at FF; one macro 12.3 ps behind | `make clock_report` |
| Clock pin slew at TT | at most 60 ps | 40.0 ps | 39.7 ps | `signoff` clocks |
| Port register skew of `clk` in `func` at SS | within 47.2 ps of the mean | 29.7 ps | 28.5 ps | `signoff` clocks |
| Data slew | 0.32 ns | pass | pass (307.0 ps at the worst net by the flow's reading) | `signoff` electrical |
| Final netlist against the RTL | pass | pass | pass (patched RTL) | `signoff` rtl |
| ECO cells added or moved | at most 200 | | 177 (94 gates and 1 register of the patch, 82 hold buffers) | `signoff` goals, `make eco_count` |
| Frozen base layout | ports, pins, outline, clock tree, M8 and M9 | | pass, 10 of 10 | `signoff` frozen |
| Clock tree wires kept in the ECO revision | every clock net but the new flop's | | 853 of 854 nets the same; the ring leaf with the new flop rerouted | `make clock_wires` |
| Die area | at most 83,310 um2 | 83,308 um2 (363.85 x 228.96 um) | same | `signoff` goals |
| Utilization | 52% at the floorplan | 52.1% routed | 52.1% routed | `signoff` placement |
| Aspect ratio | near 1.6:1 | 359.53 x 224.64 um core, 1.600:1 | same | floorplan check |
| Synthesized cells | about 50,000 (limit 150,000) | 100,275; 102,290 placed | 99,993; 102,437 placed | `signoff` size |
| Label table entries | 32 to 64 | 32 | 32 | |
| Scan chains | 20 of at most 800 flops | 20 chains; all shift on the final netlist | chain 19 392 flops; all 20 shift | `make scan_sim` |
| SLVT share | at most 28% of cells | 20.0% | 20.0% | `make vt_share` |
| Static IR drop | 2.5% per rail | 1.28% (9.0 mV) | 1.28% (9.0 mV) | `signoff` ir |
| Power on the workload | none set | 150.7 mW, 113.6 mW of it in the macros (estimate) | 150.7 mW | `signoff` power |
| Routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass | 0 router violations, routing check, DRC and LVS pass | `signoff` routing, drc, lvs |
| Equivalence, crossings, structure, parasitics | pass | pass | pass | `signoff` equiv, crossings, structure, parasitics |

## What is closed and what is open

Closed:
- the specification (`doc/plan.rst`, `doc/interface.rst`, `doc/integration.rst`)
  and the review table (`doc/design_review.rst`);
- the bit-exact reference model (`model/knot_model.py`) and its generated
  test cases (`tests/cases`, made by `tests/gen_cases.py`);
- the full RTL, with the self-checking testbench passing on the RTL,
  mutants and coverage above their bars (both in CI), and no control
  output unknown after the resets in a four-state simulation;
- input ports that hold ready low before a row or band that waits for an
  interlock, with bench cases that fail on the RTL before the correction
  (`runs/interlocks.rst`), and reset tests with ring accesses at the
  earliest edges that the interface note allows;
- constraints for `func`, `shift` and `capture`, with every clock-domain
  crossing listed by scheme, and `scan_en` timed to every scan-enable pin
  in the test modes. The constraint check lets no `check_setup` warning
  pass in any mode, and CI sees it fail in every mode on an unconstrained
  endpoint;
- 20 scan chains stitched by location, each scan input buffered at its
  port, `scan_en` built as a fanout tree, every chain flushed by the shift
  simulation on the final netlist;
- the clock tree by lane, with every name that the flow makes checked
  against instances and nets (`make names_test`), visiting its taps by
  name so that a build repeats it;
- the synthesis that keeps the RTL's register names, so that the final
  netlist passes the `rtl` check;
- the post-route ECO stage (`make eco`), which repairs clock leaves,
  slew, setup and hold on the routed database and routes every net again,
  and the SLVT stage after it (`runs/eco.rst`);
- the clock threshold-voltage stage after the SLVT stage, which took the
  base revision's last setup, hold and SRAM clock lead misses on the
  routed wires and gives the two band memory SRAMs that led most RVT
  clock buffers (`runs/clock_stage.rst`), and the base revision of the
  corrected RTL: SIGNOFF PASS with every own check (`runs/release.rst`);
- the ECO revision's route that holds the base's clock tree, wire for
  wire, as FIXED wires that the router neither moves nor routes beside
  against the rules, with `make clock_wires` passing on it
  (`runs/clock_wires.rst`), and the ECO revision of the current layout on
  it: SIGNOFF PASS with every own check;
- the hand-off views of both revisions of the current layout, with a
  model check that compares each model with its session at the same whole
  load (`runs/views.rst`, Views of the current layout);
- `make signoff`, which fails when either revision fails or does not
  build;
- release 1.0 (commit bdc81b5): SIGNOFF PASS of both revisions with every
  own check, the ECO revision's layout on the signed base (102 cells added,
  0 moved, against 200) and the hand-off views of both (`runs/release.rst`,
  `runs/views.rst`).

Open:
- no release holds the corrected RTL;
- no single `make signoff` from an empty checkout has signed off both
  revisions: the current layout was resumed in its clone six times, its
  base revision's sign-off command was run again by hand on an emptied
  pending list in step 2, and in step 5 the ECO revision was laid out from
  a byte-identical copy of the clock stage's database while the stage's
  closing report still ran (40 minutes, most of it in that report), and
  the base revision's sign-off run again after an out-of-memory kill;
- the clock stage's list names cells of this routed database, so a build
  whose routed database differs stops at that stage; its margins are
  +2.7 ps of setup and +1.75 ps of hold in the base revision, and the ECO
  revision's setup margin is +4.55 ps. The ECO revision's reroute moves
  the band memory's SRAM clocks 1.2 to 4.7 ps earlier than the base's,
  through the coupling of the signal wires beside their clock nets;
- the ECO revision's hold repair ahead of its route, to the flow's 10 ps
  margin, added 82 buffers where release 1.0 added 7, on input-stage
  slots, scan inputs and analysis-buffer registers whose hold the base
  revision leaves under that margin (`runs/release.rst`); the ECO budget
  holds (see the table);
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
| `make final` | The clock tree, global and detailed route, fill, the ECO, SLVT and clock threshold-voltage stages, the final database and the GDS (`make cts`, `make grt` and `make route` stop earlier) |
| `make eco` | The post-route ECO stage on the routed database, ahead of the SLVT stage and the final report (`runs/eco.rst`) |
| `make eco_slew` | The slew stage on the ECO stage's database, outside the build and CI; last run at commit 0988552 (`runs/eco_closure.rst`) |
| `make eco_rtl` | The ECO revision's RTL, testbenches and design description in `build/eco`, from `eco/diagonal_link.patch` on the frozen files |
| `make eco_bench` | The bench on the ECO revision with `diagonal_rule` clear and set, and the `diagonal` case on the base revision (`ECO_OUT=` for the logs) |
| `make eco_synth` | The ECO revision's RTL through the flow's synthesis and scan swap (`FLOW_VARIANT=eco`) |
| `make eco_patch`, `make eco_layout` | The ECO revision's cell patch against the signed base database, and its layout change, repair and route with the base's clock tree held (`ECO_DIAGONAL_HOLD_CLOCK=0` routes the tree again; `ECO_DETAILED_ROUTE=0` stops at global route; `runs/eco_revision.rst`, `runs/clock_wires.rst`) |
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
`build/signoff/ci`) run beside the flow to global placement, and the
constraint check and its failure test follow the placement. On a clean
clone of commit a4785cb with an empty HOME, `.ci/run` passed in 1,761 s
(29 min) on an otherwise idle machine (1,646 s at commit 87a96f4 beside a
sign-off run, 1,449 s at 7af4a79); the later commit changes only this
paragraph. At four cores the mutants take about 12 minutes,
and the flow's global placement stays the longest step. CI is over its 20
minute aim.
