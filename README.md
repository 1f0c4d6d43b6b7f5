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

![Placed layout](runs/placed.png)

## Targets and results

The RTL is frozen at commit e692635: nothing under `rtl/` has changed since,
and later work goes into the flow, the constraints and the checks. The
outline measured at the freeze is recorded in `doc/plan.rst` (Floorplan).
Function figures come from a clean checkout of commit 4f78925, run the way
CI runs it. Placement figures come from commit e692635 with the scan chains
of commit 2d9dffc, and the clock tree and global route figures from commit
4feb91f (`runs/first_pass.rst`). The design is not signed off: the first
pass to GDS has not yet been through the sign-off run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Band period at the output | at most 8,448 cycles | 8,193 | bench `workload` |
| Repair latency | at most 525 cycles | 525 | bench `workload` |
| Bench runs on the RTL | all pass | 12 of 12 | `signoff --only bench` |
| Mutants caught, all modules | 26 of 30 | 29 of 30 | `signoff --only mutants` |
| Mutants caught, control logic | 14 of 20 | 20 of 20 | `signoff --only mutants` |
| RTL line and branch coverage | 90% | lines 100%, branches 99.7% | `signoff --only coverage` |
| Setup at SS, placed, 5% OCV, 30 ps uncertainty | 0 ps (placement: -47 ps) | +4.2 ps (TNS 0) | placement with scan chains |
| Setup at SS after the clock tree, global route | 0 ps | -0.1 ps, -0.6 ps (TNS 0) | `make cts`, `make grt` |
| Hold at SS and FF after global route | 0 ps | +22.1 ps, -1.4 ps | `make grt` |
| Utilization at the floorplan | 52% | 51.6% (51.5% placed) | floorplan check |
| Aspect ratio | near 1.6:1 | 359.53 x 224.64 um core, 1.600:1 | floorplan check |
| Synthesized cells | about 50,000 (limit 150,000) | 101,129 (LABEL_ENTRIES 32); 99,292 before the row-parity copies; 101,250 flat at 64 entries; 119,425 flat at the first synthesis | synthesis (`runs/cell_count.rst`) |
| Label table entries | 32 to 64 | 32 | |
| Scan chains | 20 of at most 800 flops | 20 chains, 597 to 598 flops on `clk`, 391 on `ring_clk`; all 20 shift in simulation | floorplan check, `make scan_sim` (placed netlist) |
| Clock insertion delay at SS, FF | at most 350 ps | 320 to 514 ps, 199 to 331 ps (missed) | `make grt` stage report |
| Clock skew at SS, FF | at most 80 ps | 194 ps, 132 ps (missed) | `make grt` stage report |
| SLVT share | at most 28% of cells | 18.1% placed | `scripts/vt_share.tcl` method on the placed database |
| Global-route overflow | none | 0 (M2 at 22.1%) | `make grt` |
| Static IR drop | 2.5% per rail | not measured yet | |
| DRC, LVS, routing, antennas | clean | antennas 0 at global route; the rest not run yet | |

## What is closed and what is open

Closed:
- the specification (`doc/plan.rst`, `doc/interface.rst`) and the review
  table (`doc/design_review.rst`);
- the bit-exact reference model (`model/knot_model.py`) and its generated
  test cases (`tests/cases`, made by `tests/gen_cases.py`);
- the full RTL, frozen, with the self-checking testbench passing all twelve
  runs, mutants and coverage above their bars (coverage and mutants run in
  CI), and no handshake output or `ring_out` unknown after the resets in a
  four-state simulation;
- placed setup at SS within the period with scan flops, clock gates, OCV
  and uncertainty in;
- constraints for `func`, `shift` and `capture`, with every clock-domain
  crossing listed by scheme;
- 20 scan chains stitched by location, held to their targets by the
  floorplan check in CI and flushed by the shift simulation;
- the flow through clock tree, global route, detailed route, final views
  and GDS (`make final`), and `make signoff`.

Open:
- the first pass to GDS has not been through the sign-off run yet, so
  routing, DRC, LVS, timing with extracted parasitics, power and IR drop are
  not known;
- the clock tree misses insertion delay and skew (see the table). The stock
  tree builder pads the shallow branches to the deepest gated one, and the
  repair-stream line-buffer macros are clocked about 60 ps after their
  registers. An own trunk was tried and was no better (`runs/clock_tree.rst`);
- the design is about twice the planned 50,000 cells, mostly in the two
  scorer lanes, with the label table already at its smallest accepted size;
- one mutant of the grower's clock-gate enable survives. It changes only
  the grower's clock power while idle, as argued flop by flop in
  `tests/cases/README.rst` (not proved);
- the four-state simulation covers the RTL only (`runs/xsim.rst`), not the
  netlist, and the scan-shift simulation has run on the placed netlist only;
- the hand-off views other than the GDS and the netlist (LEF, Liberty) and
  the ECO revision.

## Tools

The project needs the `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog 13 (for
`make xsim` and `make scan_sim`), KLayout, Python 3 with NumPy, and GNU make.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench, coverage and mutants, the flow through global placement, `signoff --early` on the placed database, the constraint and floorplan checks |
| `make xsim` | Four-state Icarus simulation of the RTL from flops at X (`runs/xsim.rst`) |
| `make place` | Synthesis, floorplan and placement into `build/flow` |
| `make image` | The layout picture of the placed design |
| `make signoff` | The flow to the final database, `signoff run` in every mode and the project's own checks, with a summary in `build/signoff/summary.txt` |
| `make sources` | Regenerates the drop analysis feed points (`signoff/knot_msr.sources.toml`) from the floorplan |
| `make scan_sim` | Shift simulation of every scan chain on the placed netlist (`SCAN_ODB=` for a later database) |
| `make scan_timing` | Scan port budgets and shift paths against the `shift` constraints |
| `python3 tests/gen_cases.py` | Regenerates the test cases |
| `python3 model/knot_model.py tests/cases/NAME` | Checks a case against the model |

CI calls `.ci/run`, which installs what is missing and runs `make ci`.
