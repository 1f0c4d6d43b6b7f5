Knot-MSR interface
==================

Knot-MSR takes a pixel-shift capture as strips of composite pixels, finds the
moving regions and rebuilds their pixels from one reference shot. This note
gives everything that can be seen at the ports and through the register ring,
so that a testbench can be written from it. The unit structure behind it is in
the plan.

Ports
-----

Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output carries
10 fF.

==================  ====  =====  ======================================================
Port                Dir   Width  Function
==================  ====  =====  ======================================================
``clk``             in    1      Core clock, 1.06 GHz (0.943 ns) in ``func``
``rst_n``           in    1      Core reset, active low, asynchronous
``ring_clk``        in    1      Ring clock, 100 MHz, asynchronous to ``clk``
``ring_rst_n``      in    1      Ring reset, active low, asynchronous
``ring_shift``      in    1      Ring access in progress (``ring_clk``)
``ring_in``         in    1      Ring serial data in (``ring_clk``)
``ring_out``        out   1      Ring serial data out (``ring_clk``)
``analysis_valid``  in    1      Analysis stream beat offered
``analysis_ready``  out   1      Analysis stream beat taken
``analysis_data``   in    112    Two composite pixels
``repair_valid``    in    1      Repair stream beat offered
``repair_ready``    out   1      Repair stream beat taken
``repair_data``     in    112    Two composite pixels
``out_valid``       out   1      Output beat offered
``out_ready``       in    1      Output beat taken
``out_data``        out   96     Two repaired RGB pixels
``scan_en``         in    1      Scan shift enable
``scan_mode``       in    1      Test mode: bypasses the reset synchronizers
``scan_in``         in    20     Scan chain inputs
``scan_out``        out   20     Scan chain outputs
==================  ====  =====  ======================================================

All stream ports belong to ``clk``. A beat is transferred at a rising edge of
``clk`` where valid and ready are both high. Valid and data are held by the
sender until the transfer, as usual for valid/ready. Every ready and valid
output of the block is driven by a flip-flop.

In ``func`` mode ``scan_en`` and ``scan_mode`` are 0.

In ``shift`` mode every chain moves one bit at each rising edge of its
clock: chains 0 to 18 on ``clk`` and chain 19 on ``ring_clk``. Bit k of
``scan_in[i]`` appears at ``scan_out[i]`` after L edges, where L is the
length of chain i, and it appears complemented when L is odd, because the
scan flops keep only an inverted output. The lengths, the order of the
flops and the inversion of each chain are in the chain list that the flow
writes beside the placed database (``scan_chains.txt``).

Data
----

A strip is 1,024 pixels wide and ``16 * frame_bands`` rows high. A band is 16
rows of a strip. Pixel (y, x) has row y within its strip and column x. Beats
carry two horizontally adjacent pixels, pair column c holding columns 2c and
2c+1. Both input streams carry strips in raster order: rows top to bottom,
pair columns 0 to 511 within a row.

A composite pixel is 56 bits, four 14-bit unsigned samples, one from each
shot. Sample s sits in bits [14s+13:14s] of the pixel. Pixel 0 of a beat
(column 2c) is bits [55:0], pixel 1 (column 2c+1) is bits [111:56].

Shot s was taken with the sensor moved by (dy, dx) photosites:

======  ====  ====
Shot    dy    dx
======  ====  ====
0       0     0
1       0     1
2       1     1
3       1     0
======  ====  ====

The color that shot s saw at pixel (y, x) has the index
k = 2 * ((y + dy) mod 2) + ((x + dx) mod 2), with 0 for red, 1 and 2 for the
two greens and 3 for blue. Every pixel therefore holds one sample of each
index. Below, R(y, x), G1(y, x), G2(y, x) and B(y, x) name the samples of
index 0, 1, 2 and 3.

An output beat holds the repaired pixels of one pair column in the same
raster order, at 16 bits per color:

===========  ==================
Bits         Field
===========  ==================
[15:0]       Pixel 0 red
[31:16]      Pixel 0 green
[47:32]      Pixel 0 blue
[63:48]      Pixel 1 red
[79:64]      Pixel 1 green
[95:80]      Pixel 1 blue
===========  ==================

Band sequence
-------------

After a start, the bands of all strips are numbered 0, 1, 2 and so on, across
strip boundaries. The SoC DMA sends band k on the analysis stream and band k
again on the repair stream, later. The repair stream may begin band k only
after the analysis stream has delivered band k+1 completely, or the last band
of the strip when k is the last band. The block sustains two pixels a cycle
when the analysis stream runs two bands ahead of the repair stream and both
are fed without gaps. Once the rule allows band k, the repair stream must
offer it without waiting for analysis beyond band k+2. After a stop it must
offer it without waiting for the next strip, which the block does not take.
A feed order that keeps these rules never deadlocks the block, but can make
it hold ``analysis_ready`` or ``repair_ready`` low.

The output carries every band of the repair stream, in order, with one output
beat for each repair beat.

Function
--------

Each pixel is scored for motion from the analysis stream, motion pixels are
joined into regions, regions without a strong pixel are dropped, and the kept
mask is dilated into a soft-edge weight. The repair stream is then rebuilt
from the reference shot where the weight is not zero. Everything below is
integer arithmetic. ``>>`` is a shift toward minus infinity, and ``|a|`` is
the absolute value.

Window and edges
~~~~~~~~~~~~~~~~

Every neighbourhood operation reads the strip extended by mirroring about
its edges: row -1 is row 1, row H is row H-2 (H = 16 * frame_bands),
column -1 is column 1, column 1024 is column 1022, and so on for a distance
of 2. Mirroring keeps the parity of the row and column, so a mirrored pixel
keeps its color indices. Rows of other bands of the same strip are real
neighbours, while rows of other strips are never used.

Scoring
~~~~~~~

For each pixel (v, u) of the extended strip we form:

* ``g = G1(v,u) - G2(v,u)``
* ``dr = 2*R(v,u) - R(v,u-1) - R(v,u+1)``
* ``db = 2*B(v,u) - B(v,u-1) - B(v,u+1)``
* ``e = (|g| >> 2)^2 + (|dr| >> 3)^2 + (|db| >> 3)^2`` (at most 26 bits)
* ``level = (G1(v,u) + G2(v,u)) >> 1`` and ``seg = level >> 10``
* ``n = noise_offset[seg] + ((noise_slope[seg] * level) >> 8)``
  (at most 15 bits)

The scores of pixel (y, x) are smoothed with the 1-2-1 kernel in both
directions, with weights w(-1) = 1, w(0) = 2 and w(1) = 1:

* ``E = sum over i, j in {-1,0,1} of w(i) * w(j) * e(y+i, x+j)``
* ``V = sum over i, j in {-1,0,1} of w(i) * w(j) * n(y+i, x+j)``

The pixel is strong when ``16 * E > strong_threshold * V``, else weak when
``16 * E > weak_threshold * V``, else still. Weak and strong pixels are
motion pixels.

Regions
~~~~~~~

Regions are found in each band on its own. Two motion pixels of one band
touch when they are 8-connected (the diagonal rule below narrows this in the
ECO revision), and a region is a connected set of motion pixels of one band.
A region never crosses a band edge, so a moving object across a band edge is
split into separate regions, and each part needs a strong pixel of its own.

Pixels are visited in raster order within the band. A motion pixel opens a
region when none of its earlier neighbours in the band, (y, x-1),
(y-1, x-1), (y-1, x) and (y-1, x+1), touches it. The openings of a
band are numbered from 0. A region is kept when it holds a strong pixel or
an opening numbered ``LABEL_ENTRIES - 1`` or more. ``LABEL_ENTRIES`` is 32,
so the first 31 openings of a band get their own label table entries and
every later one shares the last entry, which is always kept. The status bit
``label_overflow`` is set by a band with an opening numbered
``LABEL_ENTRIES - 1`` or more.

A pixel is kept when it is a motion pixel of a kept region (hysteresis with
the weak and strong classes as the two thresholds).

Diagonal rule
~~~~~~~~~~~~~

The ECO revision has one more configuration bit, ``diagonal_rule``. With it
clear the ECO revision behaves exactly as the base revision. With it set, a
weak pixel may join a region through a diagonal neighbour only if one of the
two orthogonal neighbours that it shares with that neighbour is also a motion
pixel.

The rule covers every diagonal pair with a weak pixel at either end. Were it
to cover only the later pixel in raster order, a strong pixel below a weak one
would join it and a strong pixel above would not, and the regions would
change with the scan direction. A shared orthogonal neighbour that is a
motion pixel touches both pixels of the pair itself, so a diagonal that
passes the rule adds nothing to the regions. With ``diagonal_rule`` set, two
motion pixels therefore touch when:

* they are orthogonal neighbours, whatever their classes, or
* they are diagonal neighbours and both are strong.

Regions, openings and kept pixels follow from this as above. A weak pixel
whose only motion neighbours are diagonal opens a region of its own, and that
region is kept only through the shared last entry.

The two orthogonal neighbours shared by a diagonal pair lie in the pair's own
two rows and two columns, so the rule never looks outside the band or the
strip and never uses a mirrored pixel. Diagonal pairs across a band edge do
not touch in either revision. At the strip's first and last columns the rule
is the same as inside. The two pixels of a beat are orthogonal neighbours and
touch whenever both are motion pixels, and a diagonal pair that spans two
beats follows the same rule as any other.

Weights
~~~~~~~

For each pixel of a band, d is the smallest distance ``max(|y-y'|, |x-x'|)`` to
a kept pixel (y', x') of the same band. The weight index is 3 when d = 0,
2 when d = 1, 1 when d = 2 and 0 otherwise. Kept pixels of other bands never
count.

Repair
~~~~~~

Let r be ``reference_shot``. The reference mosaic M(v, u) is sample r of
pixel (v, u) of the extended strip, and its color index is that of shot r at
(v, u). For output pixel (y, x) the window is P[i][j] = M(y-1+i, x-1+j) for
i, j in 0 to 2 (i down, j right). The Sobel gradient and its direction
follow "Aceleración en VHDL para FPGA de algoritmos de detección de bordes
(Sobel/Canny)", sections 4.2.4 and 4.3.5:

* ``gx = (P[0][2] + 2*P[1][2] + P[2][2]) - (P[0][0] + 2*P[1][0] + P[2][0])``
* ``gy = (P[0][0] + 2*P[0][1] + P[0][2]) - (P[2][0] + 2*P[2][1] + P[2][2])``
* direction 0 when ``|gx| > 2*|gy|``, else 2 when ``|gy| > 2*|gx|``, else 1
  when gx and gy are both positive or both negative, else 3.

With the center's color index kc, the horizontal neighbours hold index
kc xor 1, the vertical ones kc xor 2 and the diagonal ones kc xor 3. The
rebuilt value of a color, on a 16-bit scale, is:

===================================  ==========  ===============================================
Where the color lies                 Direction   Rebuilt value
===================================  ==========  ===============================================
Center                               any         ``P[1][1] * 4``
Horizontal pair only                 any         ``(P[1][0] + P[1][2]) * 2``
Vertical pair only                   any         ``(P[0][1] + P[2][1]) * 2``
Four diagonals                       1           ``(P[0][0] + P[2][2]) * 2``
Four diagonals                       3           ``(P[0][2] + P[2][0]) * 2``
Four diagonals                       0 or 2      ``P[0][0] + P[0][2] + P[2][0] + P[2][2]``
Four orthogonal (green, kc 0 or 3)   0           ``(P[0][1] + P[2][1]) * 2``
Four orthogonal (green, kc 0 or 3)   2           ``(P[1][0] + P[1][2]) * 2``
Four orthogonal (green, kc 0 or 3)   1 or 3      ``P[0][1] + P[1][0] + P[1][2] + P[2][1]``
===================================  ==========  ===============================================

Red has index 0, blue index 3, and green either 1 or 2. The composite value
of the pixel, from the repair stream, is ``R * 4`` for red,
``(G1 + G2) * 2`` for green and ``B * 4`` for blue.

With the weight index i of the pixel, a = min(``weight[i]``, 256), and for
each color ``out = comp + ((a * (rebuilt - comp)) >> 8)``. The result always
lies between comp and rebuilt, within 16 bits.

Register ring
-------------

The ring is one serial chain of L flip-flops on ``ring_clk``. The ECO
revision appends ``diagonal_rule`` to the configuration, so the status
positions move up by one:

==========  ======  ===================  ====================  ========
Revision    L       Configuration        ``label_overflow``    ``idle``
==========  ======  ===================  ====================  ========
Base        385     Positions 0 to 382   383                   384
ECO         386     Positions 0 to 383   384                   385
==========  ======  ===================  ====================  ========

Position 0 takes ``ring_in`` and position L-1 drives ``ring_out``.

An access holds ``ring_shift`` high for 2 + N rising edges of ``ring_clk``.
The first two edges of every access shift nothing. Each later edge moves
every position p to p+1 and loads ``ring_in`` into position 0, so a full
access has N = L. Before the first shifting edge ``ring_out`` shows
position L-1, and after shifting edge m it shows what position L-1-m held
before the access. A bit driven on ``ring_in`` at shifting edge m of a full
access ends in position L-m. ``ring_in`` and ``ring_shift`` are sampled at
rising edges of ``ring_clk`` and must meet its input budget. While
``ring_shift`` is low the status positions load their current values at
every edge, and the configuration holds. Bits shifted into status positions
are lost at the next load.

========  =======  ====================  =========  ==========================================
Position  Width    Field                 Default    Meaning
========  =======  ====================  =========  ==========================================
0         1        ``run``               0          Start (rising) and stop at strip end (falling)
1         8        ``frame_bands``       16         Bands per strip; 0 means 256
9         2        ``reference_shot``    0          Shot used to rebuild
11        8        ``weak_threshold``    32         Weak class threshold, 4 fractional bits
19        8        ``strong_threshold``  96         Strong class threshold, 4 fractional bits
27        4 x 9    ``weight[i]``         0, 64,     Blend weight of index i, 256 is full repair
                                         160, 256
63        16 x 12  ``noise_offset[s]``   256        Noise variance at level 0, segment s
255       16 x 8   ``noise_slope[s]``    8          Noise variance slope, 8 fractional bits
383       1        ``diagonal_rule``     0          ECO revision only: diagonal joins of weak
                                                    pixels need a shared motion neighbour
L-2       1        ``label_overflow``    0          Status: a band overflowed the label table
L-1       1        ``idle``              1          Status: the core is stopped
========  =======  ====================  =========  ==========================================

A field of width w at position p holds bit b at position p+b. Field i of an
array starts at p + i*w. Status bits are read through synchronizers, so they
lag the core by up to three ``ring_clk`` edges.

The core reads the configuration directly. While ``ring_shift`` is high, and
for at least 8 ``clk`` cycles after the block has seen it fall, the core is
frozen:

* ``analysis_ready`` and ``repair_ready`` are low from at most 4 ``clk``
  cycles after ``ring_shift`` rises until at least 8 ``clk`` cycles after it
  falls;
* an output beat already offered stays offered, with the same data, until it
  is taken, and no further beat is offered while frozen;
* every other state holds, including the detection of ``run``.

The freeze ends at most 11 ``clk`` edges after ``ring_shift`` falls. The
block's synchronizer sees the fall at the second or third edge, and the
freeze holds for eight edges more. ``analysis_ready`` and ``repair_ready``
can therefore be high again from the 10th or 11th edge after the fall, and a
new output beat can be offered from the 11th or 12th.

A ring access therefore costs time but never changes the pixel stream. The
configuration other than ``run`` must be changed only while ``idle`` is 1.
Changed while the core runs, the affected pixels take any mix of old and new
settings, and the timing of the streams is unchanged.

``frame_bands`` and ``diagonal_rule`` of the ECO revision are exceptions.
Both must change only while ``idle`` is 1, and a change of either while the
core runs is outside this specification. The line buffers take a new
``frame_bands`` at once but the band sequence of the strip in flight keeps
the old one, so the strip takes two heights and a later stop never
completes. The labels that the labeler stores for a row depend on
``diagonal_rule``, and the next row reads them, so a change between two rows
of a band can join a region of that band to an unrelated one.

Run and stop
------------

The core starts when it is idle and sees ``run`` high, provided it has seen
``run`` low since the last core reset. A start clears the band sequence and
the band rotation, and the next analysis beat is pixel pair 0 of row 0 of a
strip. ``idle`` falls when the core starts.

When the core sees ``run`` low, it finishes the strip in flight. The
analysis stream takes the rest of that strip, the block completes its last
row, and the repair stream takes every band up to the last band of that
strip. ``idle`` rises after the last output beat of that strip has been taken.
If ``run`` is seen high again before ``idle`` rises, the stop still
completes, and a new start follows.

``run`` changes only inside an access, and the core samples it only while
it is not frozen, so the core sees a new value in the first cycle after the
freeze, before either input port can take another beat. A cleared ``run``
counts as a stop when ``ring_shift`` stays low for at least 9 ``clk``
periods between the access that clears it and the next access. With less
than 7 the two freezes can merge, and the core then never sees ``run`` low.
Between two accesses ``ring_shift`` must stay low at the pin for at least one
``ring_clk`` period, which is 10.6 ``clk`` periods in ``func``, so every stop
written through the ring counts.

The strip in flight is the one that the analysis stream is in when the
freeze ends. When the stream stands exactly at a strip boundary, with the
last beat of strip k taken and no beat of strip k+1, strip k is the strip in
flight: the repair stream takes its remaining bands, and ``analysis_ready``
stays low, so no beat of strip k+1 is taken. When no analysis beat has been
taken since the start, nothing is in flight, and ``idle`` rises without
another transfer.

Resets
------

``rst_n`` and ``ring_rst_n`` are asserted asynchronously. The block takes
both through synchronizers on ``clk``, and ``ring_rst_n`` also through one on
``ring_clk``.

* A core reset (``rst_n`` low) clears every pipeline, the label table, the
  band rotation and ``label_overflow``, and raises ``idle``. The
  configuration keeps its values. After the reset the core waits until it
  has seen ``run`` low and then high before it starts.
* A ring reset (``ring_rst_n`` low) resets the core as above, and also
  restores every configuration field to its default and aborts a ring access.

The ring takes ``ring_rst_n`` through a two-flop synchronizer on
``ring_clk``. A ring access may begin at the third ``ring_clk`` edge after
``ring_rst_n`` rises, or later, counting from the first edge at least 1 ns
after the rise (the constraints bound the reset's path by one ``clk``
period). An access that begins at the first or second edge writes the
configuration but reads ``ring_out`` two or one positions late. A core
reset leaves the ring alone, so an access may begin at the first
``ring_clk`` edge after ``rst_n`` rises.

``analysis_ready``, ``repair_ready`` and ``out_valid`` are low from at most
3 ``clk`` edges after a reset input falls until after the core has been
started again. Beats in flight are lost. ``rst_n`` must stay low for at least
6 ``clk`` cycles, and ``ring_rst_n`` for at least 4 ``ring_clk`` cycles. In
``shift`` and ``capture`` modes ``scan_mode`` is 1 and both resets act
directly, without synchronizers.

Where requests meet
-------------------

==============================================  ===========================================================
Requests                                        Outcome
==============================================  ===========================================================
Label write and weight read on one band macro   They never meet: the repair lanes own even cycles and the
                                                labeler odd ones, and each holds its access for a cycle.
                                                No access is lost, and the streams never wait for it.
Analysis two bands ahead of repair, or more     The analysis stream waits before a row whose band set is
                                                still being read for the band three behind.
Repair band before its growth is complete       The repair stream waits at the start of the band.
Line-buffer read and write in one cycle         The incoming pair is written one pair behind the read, in
                                                the other macro. During a strip-end flush, an incoming
                                                beat of row 0 waits a cycle when its pair column has the
                                                parity of the flush's read.
Ring access during traffic                      The core freezes as described above. The pixel stream is
                                                unchanged.
Reset during a transfer                         The beat is lost. No port takes or offers a beat while its
                                                logic is in reset.
Core reset during a ring access                 The access goes on. The core stays frozen until the access
                                                ends, and then waits for ``run`` as after any core reset.
==============================================  ===========================================================

Figures
-------

Two pixels a cycle means that in steady state, with both streams fed two
bands apart and ``out_ready`` high, consecutive bands start at the output at
most 8,448 cycles apart, across strip boundaries too. Repair latency is the
number of ``clk`` cycles from the transfer of a repair-stream beat to the
transfer of its output beat. It is at most 525 for every beat, the last row
of each band and strip included, while the streams are fed without gaps,
``out_ready`` is high and no ring access is in progress.

The testbench reports the first figure as ``band_cycles``, the largest gap
between the first output beats of consecutive bands. It counts from band 0
of the first strip after a start, so the first gap is the one from band 0 to
band 1, every later gap counts, across strip boundaries too, and the time
before band 0 reaches the output is not part of it.
