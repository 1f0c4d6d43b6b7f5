Scorer row parity
=================

The placement of commit 2d77183 missed the clock by 148.5 ps. Its worst
endpoints were in the first stage of scorer lane 1, and every one of them
started at one flop of the analysis window tag::

  u_scorer1   -148.5 ps  u_analysis_buffer/win_tag[9] -> u_scorer1/terms.column[2].chroma_b_correction_s1[0]
  u_repair0    -12.2 ps  u_band_memory/u_weight_reader/position[4] -> u_repair0/blend_sum_s5

Tag bit 9 is the parity of the window's centre row. With the column
parity it decides which two shots of each sample are green, so it drives
the select of every multiplexer in front of the 27 difference terms of the
lane, a little over a thousand loads spread across the scorer. The buffer
tree for that fan-out took most of the cycle before the differences
started.

The line buffer of the analysis stream now loads 27 copies of the parity,
one for each row, column and sample group (green, first chroma, second
chroma) of lane 1, in the same cycle as the window. Each copy drives 28
or 42 selects. Synthesis would merge equal flops, so the copies carry the
``keep`` attribute, and the repair stream's line buffer, whose window
feeds no scorer, keeps a single parity bit. The bench gives the same
figures (12 of 12 runs, band_cycles 8193, repair_latency 525).

Placement of commit e692635 in the same flow (SS, 5% OCV, 30 ps setup
uncertainty, scan flops and clock gates in, ideal clocks)::

  tns max 0.00
  wns max 0.00
  worst slack max 3.82
  worst slack min -4.45
  u_control    +3.8 ps  repair_valid -> u_control/repair_port_beat[11]$_SDFFE_PP0P_/D
  u_scorer1   +14.6 ps  clk -> u_scorer1/terms.column[1].noise_carry_s2[0][10]$_DFF_P_/D
  u_repair0   +35.7 ps  clk -> u_repair0/blend_sum_s5[0][7]$_DFF_P_/D

==============================  ===============  ===============
Figure                          Commit 2d77183   Commit e692635
==============================  ===============  ===============
Setup WNS                       -148.5 ps        +3.8 ps
Setup TNS                       -37.2 ns         0
Hold WNS (ideal clocks)         -4.9 ps          -4.4 ps
Scorer lane 1 worst endpoint    -148.5 ps        +14.6 ps
Repair lane 0 worst endpoint    -12.2 ps         +35.7 ps
Synthesized cells               99,292           101,129
Utilization, floorplan/placed   51.6% / 51.8%    51.6% / 51.4%
==============================  ===============  ===============

The repair lane's blend path gained 48 ps without a change of its own,
because the placer no longer had to pull the scorer towards the window.
The worst path is now the repair stream's valid input into the control's
beat counter, which starts 380 ps into the cycle. Hold is judged only
after the clock tree.
