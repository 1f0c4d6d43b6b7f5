Knot-MSR plan
=============

Knot-MSR is the pixel-shift motion segmentation and repair block of a
still-camera processor. It is one flat block in ASAP7 at 1.06 GHz, with
about 50,000 standard cells and twenty ``fakeram_256x128`` macros, and the
chip has one instance. This plan is the specification: the function at the
ports is in the interface note, and this plan gives the units, their
pipelines and memories, the clocks and resets, and the physical plan.

Units
-----

===================  =============================  ==========================================================
Unit                 Module                         Function
===================  =============================  ==========================================================
Input stages         ``knot_stream_in`` (x2)        Skid buffer on each 112-bit input stream
Line buffers         ``knot_line_buffer`` (x2)      Two composite lines in four macros, window registers,
                                                    strip-end flush
Scorer lanes         ``knot_scorer_lane`` (x2)      Per-pixel terms, noise model, 1-2-1 smoothing, class
Region labeler       ``knot_labeler``               One pixel pair a cycle through the label table
Band memory          ``knot_band_memory``           Three sets of four macros, access slots, weight reader
Grower               ``knot_grower``                Keep marking and two dilations, writes the weights
Repair lanes         ``knot_repair_lane`` (x2)      Sobel direction, directional rebuild, blend
Output stage         ``knot_stream_out``            Output queue and the 96-bit output port
Control              ``knot_control``               Run and stop, freeze, band sequence and interlocks
Register ring        ``knot_ring``                  Serial configuration and status chain on ``ring_clk``
Wrappers             ``knot_sram``,                 Macro, clock gate, two-flop synchronizer and reset
                     ``knot_clock_gate``,           synchronizer
                     ``knot_sync``,
                     ``knot_reset_sync``
===================  =============================  ==========================================================

The top is ``knot_msr``. The label table size is the parameter
``LABEL_ENTRIES`` of ``knot_labeler``. It was 64 at the first synthesis and
is 32 now, the size within the accepted range of 32 to 64 that comes
nearest the planned cell count.

Data flow
---------

Both input streams have the same front end. A beat leaves the skid buffer
into the line buffer, which reads the two stored lines at the same pair
column and forms a window three rows high and three pair columns wide. The
analysis windows go to the two scorer lanes, whose classes go to the
labeler. The labeler writes class and label into the band set of its band,
and hands the band's keep vector to the grower at the band end. The grower
turns the set into weights. The repair windows go to the two repair lanes,
which take the weights through the band memory's weight reader, and their
pixels go to the output stage.

The window for pair column c of row y is complete when pair column c+1 of
row y+1 arrives, so every result lags its input by one row and one pair.
The window of the last pair of a row is formed at the first beat of the
row after next, from registers that still hold the row. The last row of a
strip is completed by a flush that the line buffer runs on its own.

Internal interfaces
-------------------

Every unit in the ``clk`` domain has the synchronous reset ``rst`` (active
high) and the input ``frozen``. While ``frozen`` is high a unit holds every
register and keeps its macros deselected. Units pass results as streams with
a valid bit and no back-pressure, except where noted. Each window and class
stream carries the tag of its center row:

=================  =====  =====================================================
Tag                Width  Meaning
=================  =====  =====================================================
``pair``           9      Pair column c of the result
``row``            4      Row within the band; bit 0 is the row parity
``set``            2      Band set of the band, band number mod 3
``strip_last``     1      The row is the last row of its strip
=================  =====  =====================================================

Line buffer to lanes: ``win_valid`` and a window of 3 rows by 6 pixels,
columns 2c-2 to 2c+3, already mirrored at the strip edges, with the tag.
The scorer lanes use all six columns and the repair lanes the middle four.
Pixel p of the window row i, column j sits in bits
[56*(6*i+j)+55 : 56*(6*i+j)], rows top to bottom and columns left to right.

Scorer lane 1 to lane 0: the column sums of e (28 bits) and n (17 bits)
for columns 2c and 2c+1, in the cycle of their stage.

Scorer lanes to labeler: ``class_valid``, lane 0's class for pixel 2c,
lane 1's for pixel 2c+1, and the tag, a fixed number of cycles after the
window.

Labeler to band memory: a read port for the row above (set, row, word) and
a write port (set, row, word, 128-bit data). A word holds 16 pixels of
8 bits, pixel i of the word in bits [8i+7:8i]. The field of a labeled pixel
is the class in bits [7:6] and the label in bits [5:0].

Labeler to grower: ``keep_valid`` with ``keep[LABEL_ENTRIES-1:0]`` and the
band's set, once per band.

Grower to band memory: one port for each of the four macros of its set.
Grower to control: ``grow_done`` with the set, once per band.

Repair lanes from the band memory: the weight reader follows the repair
window stream in raster order, reads one word ahead and gives the 2-bit
weight index of pixels 2c and 2c+1 beside each window.

Repair lanes to output stage: ``pixel_valid`` and 48 bits for each lane, a
fixed number of cycles after the window.

Control to the front ends: ``accept_analysis`` and ``accept_repair`` permit
beats, and the line buffers report the position of their next beat and
their flush.

Pipeline budget
---------------

=====================================  ========
Stage                                  Cycles
=====================================  ========
Input transfer to skid register        1
Line-buffer read and window            3
Repair lane                            6 or less
Output queue to port                   1 or 2
=====================================  ========

With the 513 beats between the arrival of pixel (y, x) and that of the pair
that completes its window, the latency is at most 525 cycles.

Line buffers
------------

Each line buffer holds the last two rows of its stream in four macros. A
128-bit word holds one pair column (112 bits, the top 16 written as zero).
Macros 0 and 1 hold one line, macros 2 and 3 the other, each line split by
the parity of the pair column, so that a line fills 256 words of each of its
two macros. Each beat reads pair column c of both lines. The incoming pair
is written one beat later, when the following read goes to the other
parity, or in the next cycle without a read. The lines swap roles at each
row.

The window rows for center row y are y-1, y and y+1, with the mirror rule
at the strip's top and bottom rows. Row 0 of a strip produces no window.
When the last beat of a strip has been taken, the line buffer flushes: it
reads the two stored rows pair by pair for 512 cycles, forms the windows of
the last row with row H-2 as its lower row, and ends with one step that
forms the window of the last pair. An incoming row 0 of the next strip is
written into the line that the flush retires, one pair behind the flush's
reads. A beat whose pair column has the parity of the current flush read
waits one cycle, so a late beat never meets the flush in one macro, and it
never overtakes the flush.

Scorer lanes
------------

Lane i scores pixel i of each pair. Lane 1 forms the terms e and n of the
interface note for columns 2c, 2c+1 and 2c+2 of the three window rows, nine
term units in all, and adds each column's rows with 1-2-1 weights. It hands
the column sums of 2c and 2c+1 to lane 0, which keeps the sum of 2c+1 from
the previous window as its column 2c-1 (at pair 0 the mirror gives column 1
instead). Each lane then adds its three column sums with 1-2-1 weights and
compares. The squares are 12 by 12 bits and the noise product 8 by 14 bits.
Comparing ``16 * E`` with ``threshold * V`` needs no divider. The lanes take
7 cycles from the window to the class, and lane 0 relies on windows coming
in raster order, which the line buffer guarantees.

Region labeler
--------------

The labeler takes one class pair a cycle. The row above comes back from the
band set a word ahead, and each label is resolved to its root through the
table before it is used. The table has ``LABEL_ENTRIES`` entries in flops,
each with its root label and a strong flag, and it is kept flat, so one read
gives the root.

For pixel p with left neighbour L and upper neighbours UL, U and UR, the
rows of one band being 8-connected means that L, UL and U already share a
root when they are motion pixels. Only UR can belong to another region, and
only when U is not a motion pixel. So each pixel makes at most one merge,
and its label is chosen by position in the order L, UL, U, UR, with a new
label when none is a motion pixel. The merge keeps the left or upper root
and retires UR's root. The loop that closes in one cycle is:

* the label choice of pixel 0 from the left neighbour and the resolved
  upper roots;
* the label choice of pixel 1, which depends on pixel 0;
* the merge of each pixel, the second seeing the first;
* the correction of the resolved upper roots held in the pipeline for the
  merges of this cycle.

A merge rewrites every entry whose root is the retired label. The winner is
never found by comparing label values. Strong flags stay on the entry that
took the strong pixel and are set one cycle after the loop, from the written
field, so no flag logic sits on the loop. The keep build ORs them over each
root instead. New labels come from a counter. The last entry is reserved and
its strong flag is set at every band start, so a new region that finds the
table full takes the root of the last entry and is always kept, and the
sticky ``label_overflow`` is set. Link validity (which neighbours are motion
pixels) is taken from registered classes ahead of the loop.

At the band end the table is copied into a shadow and cleared in the same
cycle, so the next band starts without a stall. The keep vector is built
from the shadow in two turns of one entry a cycle: the first ORs each strong
flag into its root, and the second reads keep[l] = strong[root(l)]. The
last pair's merges are applied to the shadow as its entries pass. The keep
vector reaches the grower 137 cycles after the band's last class pair.

Diagonal rule
~~~~~~~~~~~~~

The ECO revision adds the diagonal rule of the interface note, enabled by
``diagonal_rule`` at ring position 383. The labeler reads the bit directly,
like the rest of the configuration. The rule changes only the link terms that
the resolve stage registers for the loop, and one field of the extraction
stage. The loop, the table and the bypass are those of the base revision, so
the rule adds no loop delay, and with the bit clear every term reduces to the
base revision's.

With the rule set, the left and upper neighbours of a pixel link when they are
motion pixels, and its two upper diagonal neighbours only when both pixels
are strong. L and U no longer always share a root when both are motion
pixels, because the diagonal between them may be missing, and the base
merge structure needs three additions:

* Pixel 0 merges U's root into its label whenever L and U are both motion
  pixels. When they already share a root the merge changes nothing. The
  retired root comes from the slot of upper pixel 2c+1, which holds U's root
  too when 2c+1 is a motion pixel, since the two are orthogonal neighbours.
  For a still 2c+1, a still pixel 1 is written with the label of pixel 0 of
  its pair while the rule is set, so the slot brings the root of upper pixel
  2c. The base revision never reads the label of a still pixel, and the
  grower ignores it.
* Pixel 1 needs the same join of its left and upper neighbours (pixel 0 and
  upper pixel 2c+1) when upper pixel 2c is still. Pixel 0's merge does it,
  because its retired slot already holds the root of 2c+1.
* Two strengths are needed that the resolve stage does not hold. The held
  motion flag of upper pixel 2c-1 serves only the next pixel 0's diagonal, so
  with the rule set it is stored only for a strong pixel. The strength of
  upper pixel 2c matters only when upper pixel 2c+1 is still, so the
  extraction stage marks that still pixel with the unused class code 3, and
  code 3 counts as still everywhere else. The extraction reads one more bit
  for it, bit 7 of the field of 2c, which only a strong pixel sets.

Every merge still retires the root in one of the two upper slots, so a pair
makes at most two merges as before. The rule costs the ring flop and about
30 gates ahead of the loop, and no other flop. A generic gate-level
synthesis of the labeler alone (Yosys, ``LABEL_ENTRIES`` 32) grows from
4,394 to 4,407 cells, with the same 1,085 flops.

The diagonal between pixel 1 and upper pixel 2c+2 passes the rule when pixel
2c+2 is a motion pixel, and that pixel arrives with the next pair. The join
is then made by the next pixel 0, which sees both as its L and U, so no pixel
is ever held for the next pair.

Band memory and rotation
------------------------

Each band set is four macros. Macro m of a set holds rows m, m+4, m+8 and
m+12 of a band, 64 words a row, at address 64 * (row / 4) + word. During
analysis a field holds class and label. After growth it holds the weight
index in bits [1:0].

Band k is written by the labeler in set k mod 3, grown in the next band
period, and read by the repair lanes in the one after. The grower's set is
never the labeler's or the repair lanes' set, because the interlocks below
keep them apart. The labeler and the repair lanes can meet in one set when
the analysis stream runs three bands ahead. The band memory then gives
even cycles to the weight reader and odd cycles to the labeler, and each
holds its request for at most one cycle, which the word-ahead read and the
write buffer absorb. A labeler write can also wait behind the labeler's own
reads of the row above at a row start, for at most 5 cycles, while the next
write is at least 8 cycles later.

* The labeler may not write row r of band k+3 until the weight reader has
  read row r of band k. The control checks this before each analysis row
  and before a flush, and holds ``analysis_ready`` low otherwise.
* The repair stream may not start band j until its growth is complete, else
  ``repair_ready`` is low.

Grower
------

The grower starts when the keep vector of its band arrives. It makes one
pass over the set, word column by word column. For each column it reads the
16 rows, marks the kept pixels, and holds the kept marks of the columns on
either side in flops, so that both dilation rings are formed without a
second read. Each word is then rewritten whole with its weight index,
because the macros have no write mask. The pass takes 1,049 cycles from the
keep hand-off, against a window of about 7,000 before the repair band
starts.

Between passes the grower's clock gate is closed. It opens in reset, in
the cycle of the start pulse and of the keep hand-off, and while
``grower_busy`` is high, which lasts until the cycle after ``grow_done``.
The freeze closes it as for the other units.

Repair lanes
------------

Lane i repairs pixel i of each pair. It takes the reference shot's samples
from the middle four window columns, computes the Sobel gradient and its
direction, rebuilds the three colors and blends them with the composite by
the weight of the pixel.

Output stage
------------

The repair lanes cannot be stopped, so the output stage holds a queue deep
enough for every pixel pair in flight, and the control permits a repair beat
only while the queue has room for it. An offered beat stays offered until it
is taken, also while the core is frozen.

Control
-------

The control holds the run state, the band counters of the three users of the
band memory and the interlocks. It counts rows of the analysis and repair
streams from the start, and completed bands at the output, to raise
``idle`` after a stop.

``ring_shift`` reaches the control through a two-flop synchronizer. While
it is high, and for 8 cycles after it falls, ``frozen`` is high and the
clock gates of the lanes, the labeler, the grower and the line buffers are
closed. ``run`` crosses through its own synchronizer and is sampled only
while the core is not frozen.

Register ring
-------------

The ring is a chain of flops on ``ring_clk``. Configuration bits are the
chain flops themselves, behind a ring clock gate that opens from the third
``ring_clk`` edge of an access, so the freeze is in place before the first
bit moves. The status bits sit on the free-running ring clock, load through
synchronizers while the ring is not shifting and shift with the chain
otherwise.

The ECO revision appends ``diagonal_rule`` as configuration position 383,
between ``noise_slope`` and the status bits, with a reset value of 0. The
ring grows from 385 to 386 flops, and the new flop sits behind the same ring
clock gate and in scan chain 19 with the rest of the ``ring_clk`` domain.

Limitations
-----------

The chroma terms of the score, dr and db, are second differences of red and
blue across columns, and no term compares the shots' samples of a color. A
still vertical color edge therefore scores as motion: a step of height D in
red or blue gives ``|dr|`` or ``|db|`` of D on the two columns that meet at the edge,
so e grows as (D/8)^2 although every shot agrees. Horizontal edges and green
edges do not score, because g compares the two green samples of one pixel.

The ``workload`` case shows it. Its background holds a still block at rows
20 to 31 and columns 300 to 419 that differs from its surroundings in red and
blue. Columns 299 and 300 score strong on every row of the block and
columns 298 and 301 weak, the right edge at columns 419 and 420 scores weak
and strong on every row, and all these pixels are kept and repaired, while
the block's top edge at row 20 scores still. The repair rebuilds them from
the reference shot along the edge, so the picture changes little, but the
mask is a false detection. Neither revision changes the scorer.

Clocks, resets and modes
------------------------

=============  ============  ==========================================  =======================================
Clock          Port          Period                                      Sinks
=============  ============  ==========================================  =======================================
``clk``        ``clk``       0.943 ns in ``func``, 10 ns in test modes   Pipelines, label table, twenty macros
``ring_clk``   ``ring_clk``  10 ns in every mode                         Ring and its synchronizers
=============  ============  ==========================================  =======================================

The two clocks are asynchronous. The core reset request is ``rst_n`` low or
``ring_rst_n`` low. It passes a two-flop synchronizer on ``clk``, which
synchronizes assertion as well as release, so that the ready and valid
flops drop at a clock edge and never in the middle of a neighbour's cycle.
The ready and valid flops drop one edge after the synchronizer, and the rest
of the core resets one edge later. The ring domain takes ``ring_rst_n``
through its own two-flop synchronizer, whose assertion lags the core's by at
least 7 ns, so the configuration returns to its defaults only after the core
is in reset. Functional flops use synchronous reset, because no ASAP7 scan
flop has an asynchronous one. Each domain's reset is ORed into every clock
gate enable of the domain, so that gated flops see the clock while they
reset. ``scan_mode`` bypasses the synchronizers.

Minimum reset lengths: ``rst_n`` 6 ``clk`` cycles (two synchronizer stages,
the port stage, the core stage and two edges of margin); ``ring_rst_n``
4 ``ring_clk`` cycles (two synchronizer stages and two edges).

===========  ============  ==============  ======================================
Mode         ``scan_en``   ``scan_mode``   Clocks
===========  ============  ==============  ======================================
``func``     0             0               ``clk`` 0.943 ns, ``ring_clk`` 10 ns
``shift``    1             1               both 10 ns
``capture``  0             1               both 10 ns
===========  ============  ==============  ======================================

Scan chains
-----------

Every flop except the four of the two reset synchronizers is an ``SDFH``
scan flop, with ``SE`` on ``scan_en``. The clock gates take ``scan_en`` as
their test enable, so every scan flop sees its clock in ``shift``. The
twenty chains are stitched by location after global placement
(``flow/chains.tcl``):

========  ============  ==========================================================
Chain     Clock         Flops
========  ============  ==========================================================
0 to 18   ``clk``       Equal shares of the ``clk`` flops, in slabs from west to east
19        ``ring_clk``  Every ``ring_clk`` flop, with room for the ECO's flop
========  ============  ==========================================================

* A chain may hold at most 800 flops, and chain 19 at most 799 before the
  ECO.
* Inside its slab a chain runs north and south in lanes about 5 um wide.
  The number of lanes is even, so both ends of every chain lie at the south
  edge, near the scan pins.
* Where two neighbours in a chain stand more than 10 um apart, a buffer
  beside the earlier flop drives the ``SI`` wire, so the chain adds at
  most the wire of a short hop to a functional ``QN`` net.
* A synchronizer's first stage is always followed in its chain by its own
  second stage, so no chain ends on a first stage and a first stage feeds
  nothing but its second stage.
* ``SDFH`` has only ``QN``, so each flop holds the complement of its
  neighbour and a chain of odd length inverts. We leave the inversion in the
  chain and record it in the chain list rather than add inverters.
* Each ``scan_out`` is driven by a buffer beside the last flop of its chain,
  in place of the RTL's tie. Each ``scan_in`` has a buffer beside its port.
* ``scan_en`` drives a fanout tree from a buffer beside its port, through
  top, middle and leaf buffers of at most 8, 12 and 32 loads. The
  functional mode holds it low. The test modes leave it free, so its delay
  to every scan-enable pin is timed on the 10 ns test clock within its
  4.5 ns input budget.

The chain list (``scan_chains.txt``, beside the placed database) gives each
chain's clock, length and inversion and its flops from ``scan_in`` on. The
floorplan check traces the chains in the database and compares them with
that list, and ``make scan_sim`` shifts a pseudo-random stream through every
chain of the placed netlist.

Floorplan
---------

The data flow runs west to east. Input pins and line buffers sit on the
west side, the lanes, the labeler and the grower in the middle, and the
band memory and the output on the east side. The core was sized once, at
the RTL freeze, from the synthesized netlist after the scan swap, so scan
flops are counted. Cells, taps and macros take 52% of the core, and the
core is 1.6 times as wide as it is tall:

* core area = (cell area + macro area) / (0.52 - 0.005), where 0.5% of the
  core goes to taps and end caps;
* height = sqrt(core area / 1.6), rounded to the 0.27 um row, and width =
  core area / height, rounded to the 0.054 um site.

The outline was fixed at the RTL freeze (commit e692635) from its
synthesis:

=====================================  ====================
Item                                   Size
=====================================  ====================
Cells with scan flops                  13,502 um2
Twenty macros, 16.72 x 84 um           28,090 um2
Core                                   359.53 x 224.64 um
Aspect ratio                           1.600
Die, with 2.16 um from die to core     363.85 x 228.96 um
Utilization at the floorplan           51.6%
=====================================  ====================

The flow takes die and core as these fixed figures, so a later synthesis
or repair moves the utilization a little and the outline not at all. The
floorplan check reports the utilization at the floorplan against 52%.

A macro column is two macros stacked 84.24 um apart, 168.48 um in all. Two
columns face each other across a channel of rows, which holds the read
registers, the muxes and the write buffers of the macros on both sides. The
west column of a pair is mirrored (MY), so that its pins face east into the
channel, and pairs stand back to back. Every macro lies on the site grid,
and its y lies on a 2.16 um grid that is common to the rows and the M4 pin
tracks, so the macro pins meet M4 tracks in both orientations.

==================================  ============  =================================================
Strip, west to east                 Width         Contents
==================================  ============  =================================================
West strip                          15.01 um      Input stages, beside the input pins
Line-buffer pairs 0 and 1           2 x 47.52 um  Analysis macros above, repair macros below
Middle                              remainder     Scorer lanes, labeler, grower, repair lanes
Band set pairs 0, 1 and 2           3 x 47.52 um  One pair for each set, set 0 nearest the middle
East strip                          15.01 um      Output stage, beside the output pins
==================================  ============  =================================================

A pair is 2 x 16.74 um of macro columns and a 14.04 um channel. The rows
in a channel lose 1.08 um to the halo on each side and keep 11.88 um. At
the freeze the middle is 91.9 um wide, and the strips over and
under the columns are about 28 um tall (the columns are centered on
the 2.16 um grid).

Line buffer p (analysis or repair) puts macros 2p and 2p+1 in pair p, so
each channel serves two macros of each line buffer. Band set s puts
macros 0 and 1 in its west column and 2 and 3 in its east column, top to
bottom. The flow finds the macros by their instance names under
``u_analysis_buffer``, ``u_repair_buffer`` and ``u_band_memory``.

Pins are clustered at the midpoint of their edge, in bus order, eight
tracks (0.384 um) apart:

===========  ========  ======  ====================================================
Edge         Layer     Span    Pins
===========  ========  ======  ====================================================
West         M4        87 um   Analysis north of the midpoint, repair south of it
East         M4        37 um   Output stream
North        M5        3 um    ``clk`` at the midpoint, ``rst_n`` west of it, the ring east
South        M5        16 um   Scan enable, test mode, scan inputs and outputs
===========  ========  ======  ====================================================

Signals route on M1 to M7. M8 and M9 carry only the supply mesh.

The floorplan check (``scripts/check_floorplan.tcl``) holds the placed
design to these rules: utilization at the floorplan within one point of
52%, aspect within 0.05 of 1.6, macro orientation, grid and group, pin
channels of at least 14 um, abutted backs, no cell inside a macro halo, pin
edges and distances, routing layers, supply straps and connections, scan
flops and the scan chains described above. The same check runs on the
final database, where every signal net must also be routed, with no wire
above M7, and every feed point of the drop analysis must lie on a strap of
its own rail.

Clock tree
----------

The clock enters at the middle of the north edge. The farthest sinks, in
the south corners of the core, are about 400 um of Manhattan distance
away. ``clk`` gets a tree of our own, built by lane
(``flow/clock.tcl``). The macro columns split the core into lanes: the
west and east strips, the pin channels and the middle.

* A root buffer inside the pin drives a centre buffer in the middle lane,
  which drives side buffers for the west, centre and east of the core, each
  with at most three loads.
* Each unit clock gate is a branch. It stands at the centroid of its branch
  buffers, and a fanout buffer beside it drives them. The ungated registers
  form one branch for each side.
* A branch buffer serves the taps of one region, a tap serves up to 200
  registers of the branch in one lane, and a leaf serves up to 24 registers
  within 30 um.
* The root, trunk, fanout, branch, tap and leaf buffers (BUFx24, BUFx16f and
  BUFx12f) and the unit clock gates (ICGx4) are SLVT. Clock nets route on M4
  to M7, and the tree is sized with the wire RC of M5, where the trunk is
  meant to run.
* Early branches and taps are padded with LVT buffers (BUFx2) at their
  inputs until their leaves meet the latest tap at SS.
* After routing, the clock stage (``flow/eco_clock.tcl``) moves the two
  SRAM branch buffers of the line buffers, one leaf and the clock buffers
  of two band memory SRAMs to RVT and one pad to SLVT.

The SRAM clock pins are taken off the tree before it is built. Each group
of up to four macros of a branch gets an SRAM branch buffer (SLVT BUFx16f)
on the fanout net of its gate and an LVT BUFx8 beside each clock pin,
padded so that the macros are clocked up to 40 ps ahead of the registers at
their pins, which covers part of the macros' 50 ps hold. ``ring_clk`` is left to the stock
tree builder.

========================  ==========
Target at SS              Limit
========================  ==========
Insertion, pin to sink    350 ps
Skew, every sink          80 ps
SRAM lead                 at most 40 ps
========================  ==========

Skew counts every sink of a clock, macro pins included, at every corner.
The port budgets count from the mean register arrival, so the constraints
are read again after the tree (``clock_tree_built``) before timing repair.
The RTL's clock gate wrapper instantiates ``ICGx2_ASAP7_75t_R``, and the
tree step swaps each gate to ``ICGx4_ASAP7_75t_SL``, the same function with
pins of the same names.

Power grid
----------

=======  ===========  ==========  ========================================
Layer    Width        Pitch       Role
=======  ===========  ==========  ========================================
M1, M2   0.018 um     0.54 um     Cell rails
M5       0.12 um      5.4 um      Vertical straps, also over the macros
M6       0.288 um     5.4 um      Horizontal straps
M7       0.544 um     10.8 um     Vertical straps between M6 and M8
M8       1.6 um       10.8 um     Horizontal mesh
M9       1.6 um       10.8 um     Vertical mesh, the block's supply pins
=======  ===========  ==========  ========================================

VDD and VSS alternate every 5.4 um on M7 to M9. The macros' supply pins
are horizontal M4 bars, which the M5 straps cross and join through V4
vias. The V6 arrays use a cut pitch of 0.078 um and the V8 arrays 0.114 um,
because pdngen's own pitch breaks the kit's via spacing.

The drop limit is 2.5% on each rail, with 3 mW for each macro and each
rail fed at points on its M9 straps on the 50 um bump pitch of the chip
grid above. M9 is thin, so one feed point for each bump overstates the
drop: the sign-off sources are points along the straps under each bump.
Each rail has a square array of bumps at 50 um. The VSS array is offset
from the VDD array by half a pitch in both directions, and the two lie
symmetrically about the centre of the die. The chip grid gives no pad size
yet, so we assume a 16 um pad, which covers one or two straps of its rail,
and place a feed point every 4 um along each of them
(``scripts/power_sources.tcl``, ``make sources``).
M8 and M9 have no resistance in the flow's layer data, so the flow's
own drop analysis needs ``set_layer_rc`` for both.
