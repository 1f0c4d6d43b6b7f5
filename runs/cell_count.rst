Cell count
==========

The first synthesis of the full RTL, with the label table at 64 entries,
came to about twice the planned 50,000 cells. The count by unit below is
from a Yosys synthesis with the hierarchy kept, mapped to the RVT slow
corner library, of the RTL at commit e1814b1 (105,946 cells with the
hierarchy, 98,935 flat, 13,762 flops and 20 macros).

=============================  ========  ======
Unit                           Cells     Flops
=============================  ========  ======
Scorer lane 0                  22,310    1,728
Scorer lane 1                  30,990    2,196
Labeler                        9,169     1,727
Line buffer, each of 2         8,491     1,914
Output stage                   5,915     1,266
Repair lane, each of 2         5,420     781
Band memory and weight reader  3,524     174
Grower                         2,569     710
Input stage, each of 2         920       227
Ring                           784       387
Control                        564       100
=============================  ========  ======

The flow's own synthesis (LVT, RVT and SLVT, scan flops counted) gave:

=========================================================  ============  ========
RTL                                                        Synthesis     Cells
=========================================================  ============  ========
First full RTL, label table 64                             flat          119,425
Scorer lanes sharing their column sums, label table 64     flat          101,250
Label table 32 and the port-path changes (commit 2d77183)  hierarchical  99,292
Row parity copies in the analysis window (commit e692635)  hierarchical  101,129
Arrays mapped to flops and no FSM recoding, same RTL       hierarchical  100,047
=========================================================  ============  ========

The scorer lanes are most of the excess. Sharing the column sums of lane 1
with lane 0 removed about 18,000 cells in the flat flow. The label table is
now at 32 entries, the smallest size accepted and so the one nearest the
planned count. A synthesis of the labeler alone gave 9,346 cells at 64
entries and 5,400 at 32, and the grower 3,283 and 2,336. The design stays
near 100,000 cells, which is within the sign-off size bar but far from the
50,000 estimate. We have not cut function to reach it. Computing the terms
of only the two new columns of each window, with the others carried from
the window before, is the next area step.
