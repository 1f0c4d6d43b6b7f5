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

Bench, mutant and coverage figures come from commit 2d77183, whose RTL
differs from the current one only in the scorer's row-parity flops; the bench
figures were measured again on commit e692635. Placement figures come from
commit e692635 (runs/scorer_parity.rst). The design is not signed off: the
flow stops at placement so far.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Band period at the output | at most 8,448 cycles | 8,193 | bench `workload` |
| Repair latency | at most 525 cycles | 525 | bench `workload` |
| Bench runs on the RTL | all pass | 12 of 12 | `signoff --only bench` |
| Mutants caught, all modules | 26 of 30 | 29 of 30 (commit c89a133) | `signoff --only mutants` |
| Mutants caught, control logic | 14 of 20 | 20 of 20 | `signoff --only mutants` |
| RTL line and branch coverage | 90% | lines 958 of 958, branches 327 of 328 (commit c3ffcbc) | `signoff --only coverage` |
| Setup at SS, placed, 5% OCV, 30 ps uncertainty | 0 ps (this stage: -47 ps) | +3.8 ps (TNS 0) | placement, commit e692635 |
| Utilization at the floorplan | 52% | 51.6% (51.4% placed) | floorplan check, commit e692635 |
| Aspect ratio | near 1.6:1 | 359.53 x 224.64 um core, 1.600:1 | floorplan check, commit e692635 |
| Synthesized cells | about 50,000 (limit 150,000) | 101,129 (LABEL_ENTRIES 32, commit e692635); 99,292 at commit 2d77183; 101,250 flat at 64 after the scorer lanes shared their sums; 119,425 flat at the first synthesis | synthesis |
| Label table entries | 32 to 64 | 32 | |
| Scan chains | 20 of at most 800 flops | 20 chains, 597 to 598 flops on `clk`, 391 on `ring_clk`; all 20 shift in simulation | floorplan check, `make scan_sim` (placed netlist) |
| Clock insertion delay and skew | 350 ps, 80 ps | no tree yet | |
| SLVT share | at most 28% of cells | 15.0% placed, 15.8% after an early clock tree | `scripts/vt_share.tcl` (runs/own_checks.rst) |
| Static IR drop | 2.5% per rail | not measured yet | |
| DRC, LVS, hold, routing | clean | not run yet | |

## What is closed and what is open

Closed:
- the specification (`doc/plan.rst`, `doc/interface.rst`) and the review
  table (`doc/design_review.rst`);
- the bit-exact reference model (`model/knot_model.py`) and its generated
  test cases (`tests/cases`, made by `tests/gen_cases.py`);
- the full RTL, with the self-checking testbench passing all twelve runs,
  mutants and coverage above their bars, and no handshake output or
  `ring_out` unknown after the resets in a four-state simulation;
- constraints for `func`, `shift` and `capture`, and the flow through global
  placement with the floorplan of the plan, checked in CI.

Open:
- the design is about twice the planned 50,000 cells, mostly in the two
  scorer lanes, with the label table already at its smallest accepted size;
- one mutant of the grower's clock-gate enable survives. It changes only
  the grower's clock power while idle, as argued flop by flop in
  `tests/cases/README.rst` (not proved);
- the four-state simulation covers the RTL only (`runs/xsim.rst`), not the
  netlist;
- the clock tree, routing, GDS, the scan-shift simulation of the routed
  netlist, and the full sign-off run.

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
