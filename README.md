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
The figures below come from one `make signoff` run from a clean checkout of
commit 5411b31 (`runs/clean_signoff.rst`), which rebuilt the design from
the RTL to GDS and ran the sign-off command in `func`, `shift` and
`capture` and the project's own checks. Its figures are in
`runs/signoff.csv`. The design is not signed off: the misses stand in
`signoff/pending`. The layout picture is of the first pass (commit 4feb91f).

The flow at the head of the repository has three later changes that no
signed database has yet: the clock tree by lane (`runs/clock_tree.rst`),
routed margins at global route, and a synthesis that keeps the RTL's
register names (`runs/register_names.rst`). A second pass with the first
two met setup after routing, but its tree nets lost their parasitics in the
sign-off extraction and one tree buffer's name clashes with a net
(`runs/second_pass.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Band period at the output | at most 8,448 cycles | 8,193 | bench `workload` |
| Repair latency | at most 525 cycles | 525 | bench `workload` |
| Bench runs on the RTL | all pass | 16 of 16 items | `signoff` bench |
| Bench runs on both netlists | all pass | 24 of 24 | `signoff` gatesim |
| Mutants caught, all modules | 26 of 30 | 29 of 30 | `signoff` mutants |
| Mutants caught, control logic | 14 of 20 | 20 of 20 | `signoff` mutants |
| RTL line and branch coverage | 90% | lines 100%, branches 99.7% | `signoff` coverage |
| Setup at SS, placed, 5% OCV, 30 ps uncertainty | 0 ps (placement: -47 ps) | +4.2 ps (TNS 0) | placement with scan chains, commit 2d9dffc |
| Setup at SS, routed, `func` | 0 ps | -14.6 ps on 33 endpoints (missed) | `signoff` slack |
| Label loop at SS, routed | one cycle at 943 ps, no added latency | +275.0 ps on the second pass database, its tree nets renamed so that the SPEF reads (`runs/label_loop.rst`) | `make label_loop` |
| Hold, routed | 0 ps | `func` -3.7 ps at SS, -4.1 ps at FF; `shift` and `capture` -71.9 ps on one reset path (missed) | `signoff` slack |
| Clock insertion delay at SS, FF | at most 350 ps | 466.7 ps (missed), 296.6 ps | `make clock_report` |
| Clock skew at SS, FF | at most 80 ps | 167.3 ps, 113.1 ps (missed) | `make clock_report` |
| SRAM clock offset | at most 40 ps | 85.0 ps ahead, 105.2 ps after (missed) | `make clock_report` |
| Clock pin slew at TT | at most 60 ps | 121.8 ps at 55 pins (missed) | `signoff` clocks |
| Port register skew at SS | at most 47.2 ps | 55.8 ps (missed) | `signoff` clocks |
| Data slew | 0.32 ns | 0.3227 ns at one pin (missed) | `signoff` electrical |
| Utilization at the floorplan | 52% | 51.6% (52.6% routed) | floorplan check, `signoff` placement |
| Aspect ratio | near 1.6:1 | 359.53 x 224.64 um core, 1.600:1 | floorplan check |
| Synthesized cells | about 50,000 (limit 150,000) | 101,129 (LABEL_ENTRIES 32); 119,425 flat at the first synthesis | synthesis (`runs/cell_count.rst`) |
| Label table entries | 32 to 64 | 32 | |
| Scan chains | 20 of at most 800 flops | 20 chains, 597 to 598 flops on `clk`, 391 on `ring_clk`; all 20 shift on the final netlist | `make scan_sim`, floorplan check |
| SLVT share | at most 28% of cells | 16.9% of 105,159 | `make vt_share` |
| Static IR drop | 2.5% per rail | 1.23% (8.6 mV) | `signoff` ir |
| Power on the workload | none set | 148.5 mW, 113.6 mW of it in the macros (estimate) | `signoff` power |
| Routing, DRC, LVS | clean | 0 router violations, 0 DRC, LVS 7 of 7 | `signoff` routing, drc, lvs |
| Equivalence, crossings, structure | pass | pass | `signoff` equiv, crossings, structure |
| Final netlist against the RTL | pass | 721 of 11,458 registers reported different behind unpartnered registers (open) | `signoff` rtl |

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
- placed setup at SS within the period with scan flops, clock gates, OCV
  and uncertainty in;
- constraints for `func`, `shift` and `capture`, with every clock-domain
  crossing listed by scheme;
- 20 scan chains stitched by location, each scan input buffered at its
  port, flushed by the shift simulation on the final netlist;
- `make signoff` from a clean checkout, with a verdict in every mode and
  the project's own checks (`runs/clean_signoff.rst`);
- on that database: routing, DRC, LVS, power grid, static IR drop,
  equivalence, gate-level simulation, crossings, SLVT share and the
  floorplan check.

Open (each miss of the signed run is a row of `signoff/pending`):
- setup misses by 14.6 ps and functional hold by 4.1 ps after routing, and
  the reset path of the test modes misses hold by 71.9 ps. Global route now
  repairs to 15 ps margins and repairs that reset path, which met setup in
  the second pass, but no clean sign-off has them yet;
- the stock clock tree misses insertion, skew, SRAM offset, clock pin slew
  and port register skew. The tree by lane meets skew, slew and SRAM offset
  at the tree stage (insertion 379 ps at SS), but its nets lost their
  parasitics in the sign-off extraction and a buffer name clashes with a
  net, which stopped the netlist checks (`runs/second_pass.rst`);
- the post-route ECO stage (`make eco_trial`, `runs/eco.rst`) repairs
  timing, but its detailed route had treated every net as open because
  the routed database kept every net's guides. With those set aside, ten
  buffers showed 14 violations at 20% of the first iteration, but no
  incremental route has yet run to the end, and the router needs about
  40 GB whatever the size of the change;
- the `rtl` check fails on registers that synthesis renamed. The synthesis
  that keeps the names passes the check at the floorplan, but costs about
  70 to 80 ps of setup at global route (`runs/register_names.rst`);
- one data pin over the slew limit;
- the `scan_en` net is buffered as chains up to 57 buffers deep;
- the design is about twice the planned 50,000 cells, mostly in the two
  scorer lanes, with the label table already at its smallest accepted size;
- one mutant of the grower's clock-gate enable still counts as a survivor
  of the `mutants` check, which simulates the RTL without its assertions.
  The grower's gating assertion catches it in every bench run on the RTL,
  and that it changes no port is argued flop by flop but not proved
  (`tests/cases/README.rst`);
- the four-state simulation covers the RTL only (`runs/xsim.rst`);
- the ECO revision: its specification, model, cases and RTL patch pass the
  bench with `diagonal_rule` clear and set (`make eco_bench`), and its
  synthesis, layout change and sign-off are not done.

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
| `make eco` | The post-route ECO stage on the routed database, whose result goes into the final database (`runs/eco.rst`) |
| `make eco_rtl` | The ECO revision's RTL and testbenches in `build/eco`, from `eco/diagonal_link.patch` on the frozen files |
| `make eco_bench` | The bench on the ECO revision with `diagonal_rule` clear and set, and the `diagonal` case on the base revision (`ECO_OUT=` for the logs) |
| `make eco_buffers` | Ten buffers on the routed database, routed by the ECO stage's steps (`runs/eco.rst`) |
| `make final_image` | The layout picture of the final database |
| `make views` | The hand-off views of the final database in `build/views` (`doc/integration.rst`) |
| `make clock_report`, `make label_loop`, `make vt_share`, `make floorplan_final` | The project's own checks of the final database |
| `make image` | The layout picture of the placed design |
| `make signoff` | The flow to the final database, `signoff run` in every mode and the project's own checks, with a summary in `build/signoff/summary.txt` (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |
| `make sources` | Regenerates the drop analysis feed points (`signoff/knot_msr.sources.toml`) from the floorplan |
| `make scan_sim` | Shift simulation of every scan chain on the placed netlist (`SCAN_ODB=` for a later database) |
| `make scan_timing` | Scan port budgets and shift paths against the `shift` constraints |
| `python3 tests/gen_cases.py` | Regenerates the test cases |
| `python3 model/knot_model.py tests/cases/NAME` | Checks a case against the model |

CI calls `.ci/run`, which installs what is missing and runs `make ci`.
