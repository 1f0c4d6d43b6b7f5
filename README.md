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

## Targets and results

The RTL is frozen at commit e692635: nothing under `rtl/` has changed since,
and later work goes into the flow, the constraints and the checks. The
outline measured at the freeze is recorded in `doc/plan.rst` (Floorplan).
Function figures come from a clean checkout of commit 4f78925, run the way
CI runs it. Placement figures come from commit e692635 with the scan chains
of commit 2d9dffc. Routed figures come from the first pass to GDS, commit
4feb91f (`runs/first_pass.rst`), with the sign-off command run on its final
database in groups. The design is not signed off: the misses below stand in
`signoff/pending`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Band period at the output | at most 8,448 cycles | 8,193 | bench `workload` |
| Repair latency | at most 525 cycles | 525 | bench `workload` |
| Bench runs on the RTL | all pass | 12 of 12 | `signoff --only bench` |
| Bench runs on both netlists | all pass | 24 of 24 | `signoff --only gatesim` |
| Mutants caught, all modules | 26 of 30 | 29 of 30 | `signoff --only mutants` |
| Mutants caught, control logic | 14 of 20 | 20 of 20 | `signoff --only mutants` |
| RTL line and branch coverage | 90% | lines 100%, branches 99.7% | `signoff --only coverage` |
| Setup at SS, placed, 5% OCV, 30 ps uncertainty | 0 ps (placement: -47 ps) | +4.2 ps (TNS 0) | placement with scan chains |
| Setup at SS, routed, `func` | 0 ps | -1.2 ps on 7 endpoints (missed) | `signoff` slack |
| Hold at SS and FF, routed | 0 ps | `func` -7.3 ps at FF on 32 endpoints; `shift` and `capture` -79.8 ps on one reset path (missed) | `signoff` slack |
| Clock insertion delay at SS, FF | at most 350 ps | 453.9 ps (missed), 287.8 ps | `make clock_report` |
| Clock skew at SS, FF | at most 80 ps | 170.6 ps, 114.4 ps (missed) | `make clock_report` |
| Clock pin slew at TT | at most 60 ps | 101.8 ps at 32 pins (missed) | `signoff` clocks |
| Data slew | Liberty's 0.32 ns | up to 0.339 ns at 3 to 15 pins (missed) | `signoff` electrical |
| Utilization at the floorplan | 52% | 51.6% (52.5% routed) | floorplan check, `signoff` placement |
| Aspect ratio | near 1.6:1 | 359.53 x 224.64 um core, 1.600:1 | floorplan check |
| Synthesized cells | about 50,000 (limit 150,000) | 101,129 (LABEL_ENTRIES 32); 99,292 before the row-parity copies; 101,250 flat at 64 entries; 119,425 flat at the first synthesis | synthesis (`runs/cell_count.rst`) |
| Label table entries | 32 to 64 | 32 | |
| Scan chains | 20 of at most 800 flops | 20 chains, 597 to 598 flops on `clk`, 391 on `ring_clk`; all 20 shift on the final netlist | floorplan check, `make scan_sim` |
| SLVT share | at most 28% of cells | 16.9% of 104,948 | `make vt_share` |
| Static IR drop | 2.5% per rail | 1.14% (8.0 mV), fed on 50 um bump arrays | `signoff` ir |
| Power on the workload | none set | 148.5 mW, 113.6 mW of it in the macros (estimate) | `signoff` power |
| Routing, DRC, LVS | clean | 0 router violations, 0 DRC, LVS 7 of 7 | `signoff` routing, drc, lvs |
| Equivalence, crossings, structure | pass | pass | `signoff` equiv, crossings, structure |
| Final netlist against the RTL | pass | 721 of 11,458 registers reported different behind unpartnered registers (missed) | `signoff` rtl |

## What is closed and what is open

Closed:
- the specification (`doc/plan.rst`, `doc/interface.rst`, `doc/integration.rst`)
  and the review table (`doc/design_review.rst`);
- the bit-exact reference model (`model/knot_model.py`) and its generated
  test cases (`tests/cases`, made by `tests/gen_cases.py`);
- the full RTL, frozen, with the self-checking testbench passing all twelve
  runs on the RTL and on both netlists, mutants and coverage above their
  bars (coverage and mutants run in CI), and no handshake output or
  `ring_out` unknown after the resets in a four-state simulation;
- placed setup at SS within the period with scan flops, clock gates, OCV
  and uncertainty in;
- constraints for `func`, `shift` and `capture`, with every clock-domain
  crossing listed by scheme;
- 20 scan chains stitched by location, held to their targets by the
  floorplan check in CI and flushed by the shift simulation on the final
  netlist;
- the flow through clock tree, routing, final views and GDS (`make final`),
  the hand-off views (`make views`) and `make signoff`;
- on the first routed database: routing, DRC, LVS, power grid, static IR
  drop, equivalence, gate-level simulation, crossings and SLVT share.

Open (each miss is a row of `signoff/pending`):
- setup misses by 1.2 ps and functional hold by 7.3 ps on a few endpoints,
  and one reset path misses hold by 79.8 ps in the test modes; the
  post-route timing ECO stage is not written yet;
- the clock tree misses insertion delay and skew, and the band SRAMs of
  set 0 are clocked up to 98 ps ahead of or 89 ps after their registers.
  The stock tree builder pads the shallow branches to the deepest gated
  one. An own trunk was tried and was no better (`runs/clock_tree.rst`);
- clock pin slew at TT on one repair-lane leaf, data slew on up to 15 pins,
  and the scan input of chain 19, which has no port buffer;
- the `scan_en` net is buffered as chains up to 57 buffers deep;
- the `rtl` check fails on 721 registers behind 875 that synthesis merged
  or renamed (`runs/first_pass.rst`), and the `record` check waits for a
  whole run with `--record`;
- a single `make signoff` from a clean checkout has not been run to the
  end; the first pass ran the sign-off command in groups;
- the design is about twice the planned 50,000 cells, mostly in the two
  scorer lanes, with the label table already at its smallest accepted size;
- one mutant of the grower's clock-gate enable survives. It changes only
  the grower's clock power while idle, as argued flop by flop in
  `tests/cases/README.rst` (not proved);
- the four-state simulation covers the RTL only (`runs/xsim.rst`);
- the ECO revision.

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
| `make final` | The clock tree, global and detailed route, fill, the final database and the GDS (`make cts`, `make grt` and `make route` stop earlier) |
| `make views` | The hand-off views of the final database in `build/views` (`doc/integration.rst`) |
| `make clock_report`, `make vt_share`, `make floorplan_final` | The project's own checks of the final database |
| `make image` | The layout picture of the placed design |
| `make signoff` | The flow to the final database, `signoff run` in every mode and the project's own checks, with a summary in `build/signoff/summary.txt` |
| `make sources` | Regenerates the drop analysis feed points (`signoff/knot_msr.sources.toml`) from the floorplan |
| `make scan_sim` | Shift simulation of every scan chain on the placed netlist (`SCAN_ODB=` for a later database) |
| `make scan_timing` | Scan port budgets and shift paths against the `shift` constraints |
| `python3 tests/gen_cases.py` | Regenerates the test cases |
| `python3 model/knot_model.py tests/cases/NAME` | Checks a case against the model |

CI calls `.ci/run`, which installs what is missing and runs `make ci`.
