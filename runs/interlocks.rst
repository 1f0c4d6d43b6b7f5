Port interlocks
===============

Both input ports have a registered ready and a two-beat skid buffer
(``rtl/knot_stream_in.sv``). The row interlock (analysis) and the growth
interlock (repair) used to gate only the transfer from the skid buffer
into the line buffer, so each port took two beats past a closed interlock
before its ready fell because the buffer was full:

* repair port, frame_bands 1, repair band 0 offered as soon as the band
  rule allows: beats 0 and 1 were taken at once and waited for the growth
  of the band in the skid buffer, 2,169 cycles from transfer to output
  against the 525 of the interface note;
* analysis port, frame_bands 4, repair stream idling 1,500 cycles before
  each row: from row 1 of band 3 on, pairs 0 and 1 of a row were taken and
  the port then held ``analysis_ready`` low for 1,500 to 3,512 cycles.

Cause and fix
-------------

The permits that set the ready flops (``analysis_accept``,
``repair_accept`` in ``rtl/knot_control.sv``) did not see the interlocks.
Both credits are now taken at the port: the row credit by the first pair of
each row that opens a labeler row, and the growth credit by the first beat
of each repair band. Each permit checks the credit for the beat that the
port would take next, with the same look-ahead that the strip-end permits
use (a transfer is assumed whenever ready is set).

The first version of the fix (commit b68d697) left out row 0 of a strip,
which writes nothing, but the flush of the strip before it takes a row
credit at the line buffer. While the flush waited, the port took pairs 0
and 1 of the next strip and waited 2,013 cycles inside the row. Commit
eae58ec makes the first pair of a strip wait until the flush has its row.

Tests
-----

The bench holds at most twelve runs, so the new cases run after an
existing case in the same simulation (``+then=``).

==========================================  ======================================================  ==========================================
Run                                         934bf69 (before)                                        eae58ec (after)
==========================================  ======================================================  ==========================================
``+test=overflow +then=repair_interlock``   FAIL: repair beat 0 left after 2169 cycles, limit 525    PASS: repair latency 524, 1,647 stall cycles
``+test=dense +then=row_interlock``         FAIL: ready low 3512 cycles inside row 1 of band 3      PASS
==========================================  ======================================================  ==========================================

On commit b68d697 ``row_interlock`` failed with "analysis_ready held low
2013 cycles inside row 0 of band 4 before pair 2, limit 4". The check
allows at most 4 cycles with ``analysis_valid`` high and ``analysis_ready``
low between pairs 0 and 511 of a row. The only wait inside a row that the
interface note allows is one cycle of a row-0 beat behind the strip-end
flush, which the bench sees as exactly one cycle.

The reset tests gained a ring access at the earliest edge that the
interface note allows: in ``ring_reset`` one that begins at the third
``ring_clk`` edge after ``ring_rst_n`` rises, checked bit by bit, and one
that begins at the first edge, which writes the configuration in full and
reads ``ring_out`` two positions late, as the note says; in ``core_reset``
one that begins at the first ``ring_clk`` edge after ``rst_n`` rises. An
access moved from the third edge to the second failed the bit-by-bit check
(read one position late), in a scratch copy of the bench.

On eae58ec with the new bench, ``signoff run --only
lock,design,bench,coverage,mutants`` passed: bench 16 of 16 items, band
period 8,193 cycles and repair latency 525 cycles as before, coverage 3 of
3, mutants 2 of 2 with the grower clock-gate survivor as before. ``make
xsim`` passed. The ECO revision's bench (``make eco_bench``) passed all 12,
6 and 2 runs of its three sets with both new cases in them.
