Timing ECO after routing
========================

The sign-off run from a clean checkout (runs/clean_signoff.rst) missed
setup by 14.6 ps, functional hold by 4.1 ps, hold on the reset path of the
test modes by 71.9 ps, data slew on one pin and clock pin slew on 55 pins.
All of these appear only with routed wires, so flow/eco.tcl repairs the
routed database as a stage of its own (``make eco``, between the detailed
route and the final report).

The stage
---------

* The routed database is extracted with the final report's rules, and the
  parasitics are read at both corners, so the repair starts from the slack
  that the final report and sign-off see.
* Each clock leaf whose register clock pins see more than 55 ps at SS gets
  a second driver of the same size on the same input, which takes the half
  of the registers farther from the first driver. Sign-off holds register
  clock pins to 60 ps at TT. SRAM clock taps stay where they are.
* ``repair_design`` runs with the sign-off slew limit of 320 ps set on the
  design. Its new buffers are judged on estimated wires, which a routed
  database lacks, so a driver whose extracted loads still see more than
  300 ps is moved to the next larger size of the same cell and threshold
  voltage.
* Setup is repaired with a margin of 5 ps, and hold with the flow's 10 ps.
  For the hold repair the false path from the reset pins is lifted and
  ``scan_en`` is released. The reset wire is then timed from pin to the
  first synchronizer stage with the same zero minimum delay that the test
  modes give it, and the shift paths are timed too. Both exceptions are
  back in place before the stage reports.
* Cells that the repair left alone are locked for the detailed placement,
  so only new and resized cells move. Every net with a new, resized or
  moved cell, or with a changed pin list, loses its wires. Incremental
  global routing and the detailed router then route only those nets.
* The router held the whole routed design and took 41 GB on four threads,
  so the stage pins it to four threads.

Trial on the first-pass database
--------------------------------

The stage was first run up to the detailed route on the first-pass
database (commit 4feb91f). It split 11 leaves, repaired 7 slew misses,
fixed the 17 setup endpoints under the 5 ps margin with VT swaps and
inserted 361 hold buffers. A shift-mode timing of that placed database
with placement parasitics gave the reset path +19.7 ps at FF. The first
attempt at a detailed route there ran beside the clean-checkout run and
was stopped at 41 GB for memory.

Routed run on the clean-checkout database
-----------------------------------------

On the clean run's routed database the stage split 13 leaves, sized up one
driver, brought setup to +5.1 ps and hold to +10.0 ps before routing (24
cells resized, 285 hold buffers; 874 cells and 1,593 nets changed, 743
wires removed). The detailed router then reported 1,066,083 violations at
40% of its first iteration, after 11 minutes at 40 GB, and the run was
stopped. The incremental route evidently treated far more than the 1,593
changed nets as open; why is not known. The stage is kept as ``make
eco_trial``, outside the final database, and the routed margins at global
route (runs/second_pass.rst) took its place in the flow.
